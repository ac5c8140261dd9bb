`timescale 1ns / 1ps

module llc_tag_scan;

  localparam int CHAINS = 20;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  llc_tag dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shift #(.LEVEL("llc_tag"), .CHAINS(CHAINS)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
