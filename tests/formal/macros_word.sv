// macros for the check of the tag enable
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // After a cycle without a read the output is other, which the script sets to x. It stands for both the
  // value that the design holds and the one that the change reads.
  logic read_before = 1'b1;
  wire [127:0] word;
  wire [127:0] other;

  always_ff @(posedge clk) begin
    read_before <= ce_in;
  end

  assign rd_out = read_before ? word : other;

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  wire [63:0] word;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= word;
    end
  end

endmodule

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  wire [255:0] word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
    end
  end

endmodule
