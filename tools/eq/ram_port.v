// fakeram_256x128 for the survivor proofs: the read data is any value that the port box gives, taken
// only when the macro is enabled, and the box sees the address and whatever is written. Outputs that
// agree for every value of the box agree for the macro's own contents.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  wire         write = ce_in & we_in;
  wire [127:0] word;

  fakeram_256x128_port u_port (
    .clk   (clk),
    .write (write),
    .addr  (addr_in),
    .data  (write ? wd_in : 128'd0),
    .word  (word)
  );

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= word;
    end
  end

endmodule

module fakeram_256x128_port (
  input  wire         clk,
  input  wire         write,
  input  wire [7:0]   addr,
  input  wire [127:0] data,
  output wire [127:0] word
);
endmodule
