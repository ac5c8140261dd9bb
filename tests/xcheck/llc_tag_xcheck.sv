`timescale 1ns / 1ps

module llc_tag_xcheck;

  import xcheck_pkg::*;

  // the sweep takes 256 cycles after reset
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  // idle inputs
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           rq_valid = 1'b0;
  logic [45:0]    rq_addr = '0;
  logic [1:0]     rq_op = '0;
  logic [11:0]    rq_id = '0;
  logic [511:0]   rq_data = '0;
  logic [63:0]    rq_be = '0;
  logic           inst_valid = 1'b0;
  logic [45:0]    inst_addr = '0;
  logic [4:0]     inst_fid = '0;
  logic           wb_avail = 1'b1;
  logic           cot_on = 1'b1;
  logic           tinj_en = 1'b0;
  logic [7:0]     tinj_set = '0;
  logic [3:0]     tinj_way = '0;
  logic [5:0]     tinj_bit0 = '0;
  logic [5:0]     tinj_bit1 = '0;
  logic           tinj_double = 1'b0;
  logic           scan_en = 1'b0;
  logic [19:0]    scan_in = '0;

  logic           rq_ready;
  logic           inst_ready;
  logic [511:0]   qd_data;
  logic [63:0]    qd_be;
  logic           c_valid;
  logic [7:0]     c_set;
  logic [3:0]     q_rd;
  logic [1:0]     q_rd_way;
  logic [3:0]     q_wr;
  logic [1:0]     q_wr_way;
  logic           q_merge;
  logic           c_near_rd;
  logic           c_near_wr;
  logic           c_near_src;
  logic           c_near_merge;
  logic [1:0]     c_wsrc;
  logic           c_rsp;
  logic [11:0]    c_rsp_id;
  logic [1:0]     c_rsp_src;
  logic           c_wb;
  logic           c_wb_src;
  logic [45:0]    c_wb_addr;
  logic           c_fill;
  logic           c_fill_drop;
  logic [4:0]     c_fill_id;
  logic           c_miss;
  logic [45:0]    c_miss_addr;
  logic           c_count;
  logic           c_count_near;
  logic [7:0]     c_ev;
  logic [2:0]     c_tag_err;
  logic [3:0]     c_err_way;
  logic           sweep_busy;
  logic [19:0]    scan_out;

  always #5 clk = ~clk;

  llc_tag dut (.*);

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample("rq_ready", rq_ready);
      sample("inst_ready", inst_ready);
      sample("sweep_busy", sweep_busy);
      sample("c_valid", c_valid);
      sample("q_rd", q_rd);
      sample("q_wr", q_wr);
      sample("q_merge", q_merge);
      sample("c_near_rd", c_near_rd);
      sample("c_near_wr", c_near_wr);
      sample("c_near_src", c_near_src);
      sample("c_near_merge", c_near_merge);
      sample("c_wsrc", c_wsrc);
      sample("c_rsp", c_rsp);
      sample("c_wb", c_wb);
      sample("c_wb_src", c_wb_src);
      sample("c_fill", c_fill);
      sample("c_fill_drop", c_fill_drop);
      sample("c_miss", c_miss);
      sample("c_count", c_count);
      sample("c_count_near", c_count_near);
      sample("c_ev", c_ev);
      sample("c_tag_err", c_tag_err);
    end
    void'(report("llc_tag"));
    $finish;
  end

endmodule
