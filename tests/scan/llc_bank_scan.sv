`timescale 1ns / 1ps

module llc_bank_scan;

  localparam int CHAINS = 48;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // both clocks run at the shift rate
  always #5 clk = ~clk;

  llc_bank dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .axi_clk   (clk),
    .axi_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift #(.LEVEL("llc_bank"), .CHAINS(CHAINS)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
