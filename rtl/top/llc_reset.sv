module llc_reset (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       scan_mode,
  output logic       rst_tag_n,
  output logic [3:0] rst_quad_n,
  output logic       rst_buf_n,
  output logic       rst_core_n,
  output logic       rst_axi_n,
  output logic       core_sync_n
);

  logic axi_sync_n;
  logic south_n;
  logic north_n;
  logic tag_n;
  logic [3:0] quad_n;
  logic buf_n;
  logic core_n;

  // synchronizers
  llc_sync2 u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  llc_sync2 u_axi_sync (
    .clk (axi_clk),
    .d   (axi_rst_n),
    .q   (axi_sync_n)
  );

  // core reset tree
  always_ff @(posedge clk) begin
    south_n <= core_sync_n;
    north_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    core_n <= south_n;
    quad_n[0] <= south_n;
    quad_n[1] <= south_n;
    tag_n <= north_n;
    quad_n[2] <= north_n;
    quad_n[3] <= north_n;
    buf_n <= north_n;
  end

  // scan bypass
  assign rst_tag_n = scan_mode ? rst_n : tag_n;
  assign rst_quad_n = scan_mode ? {4{rst_n}} : quad_n;
  assign rst_buf_n = scan_mode ? rst_n : buf_n;
  assign rst_core_n = scan_mode ? rst_n : core_n;
  assign rst_axi_n = scan_mode ? axi_rst_n : axi_sync_n;

endmodule
