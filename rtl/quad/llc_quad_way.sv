module llc_quad_way (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rd_en,
  input  logic [7:0]       rd_set,
  input  logic             wr_en,
  input  logic [7:0]       wr_set,
  input  logic [7:0][71:0] wr_line,
  output logic [7:0][71:0] rd_line
);

  logic              ce;
  logic [7:0]        addr;
  logic [3:0][127:0] wr_data;
  logic [3:0][127:0] rd_data;
  logic [63:0]       wr_check;
  logic [63:0]       rd_check;

  // the tag never reads and writes one way in the same cycle
  assign ce = rd_en | wr_en;
  assign addr = wr_en ? wr_set : rd_set;

  // data words in pairs, check bytes in their own macro
  llc_ram_256x128 u_data01 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (wr_en),
    .addr    (addr),
    .wdata   (wr_data[0]),
    .rdata   (rd_data[0])
  );

  llc_ram_256x128 u_data23 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (wr_en),
    .addr    (addr),
    .wdata   (wr_data[1]),
    .rdata   (rd_data[1])
  );

  llc_ram_256x128 u_data45 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (wr_en),
    .addr    (addr),
    .wdata   (wr_data[2]),
    .rdata   (rd_data[2])
  );

  llc_ram_256x128 u_data67 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (wr_en),
    .addr    (addr),
    .wdata   (wr_data[3]),
    .rdata   (rd_data[3])
  );

  llc_ram_256x64 u_check (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (wr_en),
    .addr    (addr),
    .wdata   (wr_check),
    .rdata   (rd_check)
  );

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      wr_data[word / 2][64*(word % 2) +: 64] = wr_line[word][63:0];
      wr_check[8*word +: 8] = wr_line[word][71:64];
      rd_line[word] = {rd_check[8*word +: 8], rd_data[word / 2][64*(word % 2) +: 64]};
    end
  end

endmodule
