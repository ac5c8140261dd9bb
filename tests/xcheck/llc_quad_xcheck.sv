`timescale 1ns / 1ps

module llc_quad_xcheck;

  import xcheck_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  // idle inputs
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           cmd_rd = 1'b0;
  logic           cmd_wr = 1'b0;
  logic           cmd_merge = 1'b0;
  logic [7:0]     cmd_set = '0;
  logic [1:0]     cmd_rd_way = '0;
  logic [1:0]     cmd_wr_way = '0;
  logic [511:0]   wr_data = '0;
  logic [63:0]    wr_be = '0;
  logic [7:0]     wr_poison = '0;
  logic           wr_inj = 1'b0;
  logic [2:0]     wr_inj_word = '0;
  logic [6:0]     wr_inj_bit0 = '0;
  logic [6:0]     wr_inj_bit1 = '0;
  logic           wr_inj_double = 1'b0;
  logic           scan_en = 1'b0;
  logic [2:0]     scan_in = '0;

  logic           rd_valid;
  logic [575:0]   rd_code;
  logic [7:0]     rd_ce;
  logic [7:0]     rd_ue;
  logic [2:0]     scan_out;

  always #5 clk = ~clk;

  llc_quad dut (.*);

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample("rd_valid", rd_valid);
    end
    void'(report("llc_quad"));
    $finish;
  end

endmodule
