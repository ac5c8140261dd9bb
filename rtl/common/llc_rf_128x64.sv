module llc_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  logic ren_func;
  logic wen_func;

  assign ren_func = ren & ~scan_en;
  assign wen_func = wen & ~scan_en;

  fakeregfile_128x64 u_rf (
    .rclk      (clk),
    .ren_in    (ren_func),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen_func),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
