module llc_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // top chains and the low address bits are not used in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [51:0]  req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   req_op,
  input  logic [11:0]  req_id,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_be,
  output logic         rsp_valid,
  output logic [11:0]  rsp_id,
  output logic [1:0]   rsp_status,
  output logic [511:0] rsp_data,
  output logic         mrd_valid,
  input  logic         mrd_ready,
  output logic [45:0]  mrd_addr,
  output logic [4:0]   mrd_id,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_id,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  input  logic [3:0]   fill_poison,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [45:0]  wb_addr,
  output logic         wb_last,
  output logic [255:0] wb_data,
  output logic [3:0]   wb_poison,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  // scan chains: quadrant q takes 3q to 3q+2, the tag 12 to 31, the top 32 to 47 (47 on axi_clk)
  localparam int QUAD_CHAINS = 3;
  localparam int TAG_CHAINS = 20;
  localparam int TAG_CHAIN_FIRST = 4 * QUAD_CHAINS;
  localparam int TOP_CHAIN_FIRST = TAG_CHAIN_FIRST + TAG_CHAINS;

  // resets
  logic        rst_tag_n;
  logic [3:0]  rst_quad_n;
  logic        rst_buf_n;
  logic        rst_core_n;
  logic        core_sync_n;
  logic        rst_axi_n;

  // request port to tag
  logic         rq_valid;
  logic [45:0]  rq_addr;
  logic [1:0]   rq_op;
  logic [11:0]  rq_id;
  logic [511:0] rq_data;
  logic [63:0]  rq_be;
  logic         rq_ready;
  logic         stall;

  // install path
  logic         inst_valid;
  logic [45:0]  inst_addr;
  logic [4:0]   inst_fid;
  logic         inst_ready;
  logic         wb_avail;
  logic         cot_on;
  logic [511:0] qd_data;
  logic [63:0]  qd_be;

  // tag command, cycle 5
  logic         c_valid;
  logic [7:0]   c_set;
  logic [3:0]   q_rd;
  logic [1:0]   q_rd_way;
  logic [3:0]   q_wr;
  logic [1:0]   q_wr_way;
  logic         q_merge;
  logic         c_near_rd;
  logic         c_near_wr;
  logic         c_near_src;
  logic         c_near_merge;
  logic [1:0]   c_wsrc;
  logic         c_rsp;
  logic [11:0]  c_rsp_id;
  logic [1:0]   c_rsp_src;
  logic         c_wb;
  logic         c_wb_src;
  logic [45:0]  c_wb_addr;
  logic         c_fill;
  logic         c_fill_drop;
  logic [4:0]   c_fill_id;
  logic         c_miss;
  logic [45:0]  c_miss_addr;
  logic         c_count;
  logic         c_count_near;
  logic [7:0]   c_ev;
  logic [2:0]   c_tag_err;
  logic [3:0]   c_err_way;
  logic         sweep_busy;

  // tag error injection
  logic         tinj_en;
  logic         tinj_double;
  logic [7:0]   tinj_set;
  logic [3:0]   tinj_way;
  logic [5:0]   tinj_bit0;
  logic [5:0]   tinj_bit1;

  // top command pipeline
  logic [7:0]   set_c6;
  logic         near_rd_c6;
  logic         near_rd_c7;
  logic         near_rd_c8;
  logic [1:0]   wsrc_c8;
  logic         near_rd_c9;
  logic         near_wr_c9;
  logic         near_src_c9;
  logic [4:0]   near_sel_c9;
  logic         home_wr_c9;
  logic [3:0]   q_rd_c9;
  logic [7:0]   set_c10;
  logic [1:0]   rd_way_c10;
  logic         near_wr_c10;
  logic         near_src_c10;
  logic         near_merge_c9;
  logic         rsp_c10;
  logic [11:0]  rsp_id_c10;
  logic [1:0]   rsp_src_c10;
  logic         wb_c10;
  logic         line_near_c10;

  // write bus
  logic [4:0][511:0] wr_data;
  logic [4:0][63:0]  wr_be;
  logic [4:0][7:0]   wr_poison;
  logic         wr_inj;
  logic [2:0]   wr_inj_word;
  logic [6:0]   wr_inj_bit0;
  logic [6:0]   wr_inj_bit1;
  logic         wr_inj_double;
  logic [511:0] fl_data;
  logic [7:0]   fl_poison;

  // quadrant read buses
  logic [3:0]             rd_valid;
  logic [3:0][7:0][71:0]  rd_code;
  logic [3:0][7:0]        rd_ce;
  logic [3:0][7:0]        rd_ue;

  // near way
  logic [511:0] near_out_data;
  logic [7:0]   near_out_ue;
  logic         near_line_valid;
  logic [511:0] near_line_data;
  logic [7:0]   near_line_ce;
  logic [7:0]   near_line_ue;

  // trunk
  logic [7:0][71:0] home_code;
  logic             home_valid;
  logic [1:0]       home_quad;
  logic [7:0]       home_ce;
  logic [7:0]       home_ue;
  logic [511:0]     line_data;
  logic [7:0]       line_ue;

  // buffers
  logic [45:0]  chk_addr;
  logic         chk_hit;
  logic         fill_beat;
  logic         fill_open;

  // registers
  logic              core_up;
  logic              wreq;
  logic [11:2]       waddr;
  logic [31:0]       wdata;
  logic [3:0]        wstrb;
  logic              wack;
  logic [1:0]        bresp;
  logic              rreq;
  logic [11:2]       raddr;
  logic              rack;
  logic [31:0]       rdata;
  logic [1:0]        rresp;
  logic              cot_override;
  logic              cot_force;
  logic signed [4:0] threshold;
  logic signed [4:0] reuse_count;
  logic              inj_arm;
  logic              inj_target;
  logic              inj_double;
  logic [2:0]        inj_word;
  logic [6:0]        inj_bit0;
  logic [6:0]        inj_bit1;
  logic              home_inj_applied;
  logic              near_inj_applied;
  logic [2:0]        log_clear;
  logic              ev_clear;
  logic [31:0]       tag_ce;
  logic [31:0]       tag_ue;
  logic [31:0]       tag_hard;
  logic [13:0]       tag_first;
  logic [31:0]       data_ce;
  logic [31:0]       data_ue;
  logic [16:0]       data_first;
  logic [31:0]       near_ce;
  logic [31:0]       near_ue;
  logic [16:0]       near_first;
  logic [10:0][31:0] ev_count;

  // resets
  llc_reset u_reset (
    .clk        (clk),
    .axi_clk    (axi_clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .scan_mode  (scan_mode),
    .rst_tag_n  (rst_tag_n),
    .rst_quad_n (rst_quad_n),
    .rst_buf_n  (rst_buf_n),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .core_sync_n (core_sync_n)
  );

  // request port
  llc_req_in u_req_in (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_line  (req_addr[51:6]),
    .req_op    (req_op),
    .req_id    (req_id),
    .req_data  (req_data),
    .req_be    (req_be),
    .rq_ready  (rq_ready),
    .rq_valid  (rq_valid),
    .rq_addr   (rq_addr),
    .rq_op     (rq_op),
    .rq_id     (rq_id),
    .rq_data   (rq_data),
    .rq_be     (rq_be),
    .stall     (stall)
  );

  // tag partition
  llc_tag u_tag (
    .clk          (clk),
    .rst_n        (rst_tag_n),
    .rq_valid     (rq_valid),
    .rq_addr      (rq_addr),
    .rq_op        (rq_op),
    .rq_id        (rq_id),
    .rq_data      (rq_data),
    .rq_be        (rq_be),
    .rq_ready     (rq_ready),
    .inst_valid   (inst_valid),
    .inst_addr    (inst_addr),
    .inst_fid     (inst_fid),
    .inst_ready   (inst_ready),
    .wb_avail     (wb_avail),
    .cot_on       (cot_on),
    .qd_data      (qd_data),
    .qd_be        (qd_be),
    .c_valid      (c_valid),
    .c_set        (c_set),
    .q_rd         (q_rd),
    .q_rd_way     (q_rd_way),
    .q_wr         (q_wr),
    .q_wr_way     (q_wr_way),
    .q_merge      (q_merge),
    .c_near_rd    (c_near_rd),
    .c_near_wr    (c_near_wr),
    .c_near_src   (c_near_src),
    .c_near_merge (c_near_merge),
    .c_wsrc       (c_wsrc),
    .c_rsp        (c_rsp),
    .c_rsp_id     (c_rsp_id),
    .c_rsp_src    (c_rsp_src),
    .c_wb         (c_wb),
    .c_wb_src     (c_wb_src),
    .c_wb_addr    (c_wb_addr),
    .c_fill       (c_fill),
    .c_fill_drop  (c_fill_drop),
    .c_fill_id    (c_fill_id),
    .c_miss       (c_miss),
    .c_miss_addr  (c_miss_addr),
    .c_count      (c_count),
    .c_count_near (c_count_near),
    .c_ev         (c_ev),
    .c_tag_err    (c_tag_err),
    .c_err_way    (c_err_way),
    .sweep_busy   (sweep_busy),
    .tinj_en      (tinj_en),
    .tinj_set     (tinj_set),
    .tinj_way     (tinj_way),
    .tinj_bit0    (tinj_bit0),
    .tinj_bit1    (tinj_bit1),
    .tinj_double  (tinj_double),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TAG_CHAIN_FIRST +: TAG_CHAINS]),
    .scan_out     (scan_out[TAG_CHAIN_FIRST +: TAG_CHAINS])
  );

  // data quadrants, quadrant q holds home ways 4q to 4q+3
  llc_quad u_quad0 (
    .clk           (clk),
    .rst_n         (rst_quad_n[0]),
    .cmd_rd        (q_rd[0]),
    .cmd_wr        (q_wr[0]),
    .cmd_merge     (q_merge),
    .cmd_set       (c_set),
    .cmd_rd_way    (q_rd_way),
    .cmd_wr_way    (q_wr_way),
    .wr_data       (wr_data[0]),
    .wr_be         (wr_be[0]),
    .wr_poison     (wr_poison[0]),
    .wr_inj        (wr_inj),
    .wr_inj_word   (wr_inj_word),
    .wr_inj_bit0   (wr_inj_bit0),
    .wr_inj_bit1   (wr_inj_bit1),
    .wr_inj_double (wr_inj_double),
    .rd_valid      (rd_valid[0]),
    .rd_code       (rd_code[0]),
    .rd_ce         (rd_ce[0]),
    .rd_ue         (rd_ue[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: QUAD_CHAINS]),
    .scan_out      (scan_out[0 +: QUAD_CHAINS])
  );

  llc_quad u_quad1 (
    .clk           (clk),
    .rst_n         (rst_quad_n[1]),
    .cmd_rd        (q_rd[1]),
    .cmd_wr        (q_wr[1]),
    .cmd_merge     (q_merge),
    .cmd_set       (c_set),
    .cmd_rd_way    (q_rd_way),
    .cmd_wr_way    (q_wr_way),
    .wr_data       (wr_data[1]),
    .wr_be         (wr_be[1]),
    .wr_poison     (wr_poison[1]),
    .wr_inj        (wr_inj),
    .wr_inj_word   (wr_inj_word),
    .wr_inj_bit0   (wr_inj_bit0),
    .wr_inj_bit1   (wr_inj_bit1),
    .wr_inj_double (wr_inj_double),
    .rd_valid      (rd_valid[1]),
    .rd_code       (rd_code[1]),
    .rd_ce         (rd_ce[1]),
    .rd_ue         (rd_ue[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out      (scan_out[QUAD_CHAINS +: QUAD_CHAINS])
  );

  llc_quad u_quad2 (
    .clk           (clk),
    .rst_n         (rst_quad_n[2]),
    .cmd_rd        (q_rd[2]),
    .cmd_wr        (q_wr[2]),
    .cmd_merge     (q_merge),
    .cmd_set       (c_set),
    .cmd_rd_way    (q_rd_way),
    .cmd_wr_way    (q_wr_way),
    .wr_data       (wr_data[2]),
    .wr_be         (wr_be[2]),
    .wr_poison     (wr_poison[2]),
    .wr_inj        (wr_inj),
    .wr_inj_word   (wr_inj_word),
    .wr_inj_bit0   (wr_inj_bit0),
    .wr_inj_bit1   (wr_inj_bit1),
    .wr_inj_double (wr_inj_double),
    .rd_valid      (rd_valid[2]),
    .rd_code       (rd_code[2]),
    .rd_ce         (rd_ce[2]),
    .rd_ue         (rd_ue[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2 * QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out      (scan_out[2 * QUAD_CHAINS +: QUAD_CHAINS])
  );

  llc_quad u_quad3 (
    .clk           (clk),
    .rst_n         (rst_quad_n[3]),
    .cmd_rd        (q_rd[3]),
    .cmd_wr        (q_wr[3]),
    .cmd_merge     (q_merge),
    .cmd_set       (c_set),
    .cmd_rd_way    (q_rd_way),
    .cmd_wr_way    (q_wr_way),
    .wr_data       (wr_data[3]),
    .wr_be         (wr_be[3]),
    .wr_poison     (wr_poison[3]),
    .wr_inj        (wr_inj),
    .wr_inj_word   (wr_inj_word),
    .wr_inj_bit0   (wr_inj_bit0),
    .wr_inj_bit1   (wr_inj_bit1),
    .wr_inj_double (wr_inj_double),
    .rd_valid      (rd_valid[3]),
    .rd_code       (rd_code[3]),
    .rd_ce         (rd_ce[3]),
    .rd_ue         (rd_ue[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3 * QUAD_CHAINS +: QUAD_CHAINS]),
    .scan_out      (scan_out[3 * QUAD_CHAINS +: QUAD_CHAINS])
  );

  // top chains are stitched after placement
  assign scan_out[47:TOP_CHAIN_FIRST] = '0;

  // top copy of the tag command
  llc_cmd_pipe u_cmd_pipe (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .c_valid        (c_valid),
    .c_set          (c_set),
    .q_rd           (q_rd),
    .q_rd_way       (q_rd_way),
    .q_wr           (q_wr),
    .c_near_rd      (c_near_rd),
    .c_near_wr      (c_near_wr),
    .c_near_src     (c_near_src),
    .c_near_merge   (c_near_merge),
    .c_wsrc         (c_wsrc),
    .c_rsp          (c_rsp),
    .c_rsp_id       (c_rsp_id),
    .c_rsp_src      (c_rsp_src),
    .c_wb           (c_wb),
    .c_wb_src       (c_wb_src),
    .set_c6         (set_c6),
    .near_rd_c6     (near_rd_c6),
    .near_rd_c7     (near_rd_c7),
    .near_rd_c8     (near_rd_c8),
    .wsrc_c8        (wsrc_c8),
    .near_rd_c9     (near_rd_c9),
    .near_wr_c9     (near_wr_c9),
    .near_src_c9    (near_src_c9),
    .near_sel_c9    (near_sel_c9),
    .home_wr_c9     (home_wr_c9),
    .q_rd_c9        (q_rd_c9),
    .set_c10        (set_c10),
    .rd_way_c10     (rd_way_c10),
    .near_wr_c10    (near_wr_c10),
    .near_src_c10   (near_src_c10),
    .near_merge_c9  (near_merge_c9),
    .rsp_c10        (rsp_c10),
    .rsp_id_c10     (rsp_id_c10),
    .rsp_src_c10    (rsp_src_c10),
    .wb_c10         (wb_c10),
    .line_near_c10  (line_near_c10)
  );

  // write bus
  llc_wbus u_wbus (
    .clk           (clk),
    .scan_en       (scan_en),
    .wsrc_c8       (wsrc_c8),
    .near_sel_c9   (near_sel_c9),
    .home_wr_c9    (home_wr_c9),
    .qd_data       (qd_data),
    .qd_be         (qd_be),
    .fl_data       (fl_data),
    .fl_poison     (fl_poison),
    .near_data     (near_out_data),
    .near_ue       (near_out_ue),
    .inj_arm       (inj_arm),
    .inj_target    (inj_target),
    .inj_double    (inj_double),
    .inj_word      (inj_word),
    .inj_bit0      (inj_bit0),
    .inj_bit1      (inj_bit1),
    .inj_applied   (home_inj_applied),
    .wr_data       (wr_data),
    .wr_be         (wr_be),
    .wr_poison     (wr_poison),
    .wr_inj        (wr_inj),
    .wr_inj_word   (wr_inj_word),
    .wr_inj_bit0   (wr_inj_bit0),
    .wr_inj_bit1   (wr_inj_bit1),
    .wr_inj_double (wr_inj_double)
  );

  // near way
  llc_near u_near (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .set_c6         (set_c6),
    .near_rd_c6     (near_rd_c6),
    .near_rd_c7     (near_rd_c7),
    .near_rd_c8     (near_rd_c8),
    .near_rd_c9     (near_rd_c9),
    .near_wr_c9     (near_wr_c9),
    .near_src_c9    (near_src_c9),
    .set_c10        (set_c10),
    .near_wr_c10    (near_wr_c10),
    .near_src_c10   (near_src_c10),
    .near_merge_c9  (near_merge_c9),
    .wr_data        (wr_data[4]),
    .wr_be          (wr_be[4]),
    .wr_poison      (wr_poison[4]),
    .copy_code      (home_code),
    .inj_arm        (inj_arm),
    .inj_target     (inj_target),
    .inj_double     (inj_double),
    .inj_word       (inj_word),
    .inj_bit0       (inj_bit0),
    .inj_bit1       (inj_bit1),
    .inj_applied    (near_inj_applied),
    .out_data       (near_out_data),
    .out_ue         (near_out_ue),
    .line_valid     (near_line_valid),
    .line_data      (near_line_data),
    .line_ce        (near_line_ce),
    .line_ue        (near_line_ue)
  );

  // trunk stations and alignment registers
  llc_trunk u_trunk (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .q_rd_c9       (q_rd_c9),
    .rd_valid      (rd_valid),
    .rd_code       (rd_code),
    .rd_ce         (rd_ce),
    .rd_ue         (rd_ue),
    .line_near_c10 (line_near_c10),
    .near_data     (near_line_data),
    .near_ue       (near_line_ue),
    .home_code     (home_code),
    .home_valid    (home_valid),
    .home_quad     (home_quad),
    .home_ce       (home_ce),
    .home_ue       (home_ue),
    .line_data     (line_data),
    .line_ue       (line_ue)
  );

  // response port
  llc_rsp_out u_rsp_out (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .rsp_c10     (rsp_c10),
    .rsp_id_c10  (rsp_id_c10),
    .rsp_src_c10 (rsp_src_c10),
    .line_data   (line_data),
    .line_ue     (line_ue),
    .rsp_valid   (rsp_valid),
    .rsp_id      (rsp_id),
    .rsp_status  (rsp_status),
    .rsp_data    (rsp_data)
  );

  // fill and writeback buffers; the fill port stays closed through reset and the sweep
  assign fill_beat = fill_valid & core_up;
  assign fill_ready = fill_open & core_up;

  llc_fillbuf u_fillbuf (
    .clk         (clk),
    .rst_n       (rst_buf_n),
    .scan_en     (scan_en),
    .miss_valid  (c_miss),
    .miss_addr   (c_miss_addr),
    .mrd_valid   (mrd_valid),
    .mrd_ready   (mrd_ready),
    .mrd_addr    (mrd_addr),
    .mrd_id      (mrd_id),
    .fill_valid  (fill_beat),
    .fill_ready  (fill_open),
    .fill_id     (fill_id),
    .fill_last   (fill_last),
    .fill_data   (fill_data),
    .fill_poison (fill_poison),
    .chk_addr    (chk_addr),
    .chk_hit     (chk_hit),
    .inst_valid  (inst_valid),
    .inst_addr   (inst_addr),
    .inst_fid    (inst_fid),
    .inst_ready  (inst_ready),
    .ins_fill    (c_fill),
    .ins_drop    (c_fill_drop),
    .ins_fid     (c_fill_id),
    .fl_data     (fl_data),
    .fl_poison   (fl_poison)
  );

  llc_wbbuf u_wbbuf (
    .clk        (clk),
    .rst_n      (rst_buf_n),
    .scan_en    (scan_en),
    .alloc      (c_wb),
    .alloc_addr (c_wb_addr),
    .vic_valid  (wb_c10),
    .vic_data   (line_data),
    .vic_poison (line_ue),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_addr    (wb_addr),
    .wb_last    (wb_last),
    .wb_data    (wb_data),
    .wb_poison  (wb_poison),
    .chk_addr   (chk_addr),
    .chk_hit    (chk_hit),
    .wb_avail   (wb_avail)
  );

  // reuse counter
  llc_reuse u_reuse (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .c_valid      (c_valid),
    .c_count      (c_count),
    .c_count_near (c_count_near),
    .threshold    (threshold),
    .cot_override (cot_override),
    .cot_force    (cot_force),
    .counter      (reuse_count),
    .cot_on       (cot_on)
  );

  // error logs and event counters
  llc_errlog u_errlog (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .clear         (log_clear),
    .c_tag_err     (c_tag_err),
    .c_err_way     (c_err_way),
    .c_set         (c_set),
    .home_valid    (home_valid),
    .home_quad     (home_quad),
    .rd_way_c10    (rd_way_c10),
    .home_ce       (home_ce),
    .home_ue       (home_ue),
    .near_valid    (near_line_valid),
    .near_ce       (near_line_ce),
    .near_ue       (near_line_ue),
    .set_c10       (set_c10),
    .tag_ce        (tag_ce),
    .tag_ue        (tag_ue),
    .tag_hard      (tag_hard),
    .tag_first     (tag_first),
    .data_ce       (data_ce),
    .data_ue       (data_ue),
    .data_first    (data_first),
    .near_ce_count (near_ce),
    .near_ue_count (near_ue),
    .near_first    (near_first)
  );

  llc_events u_events (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .clear    (ev_clear),
    .c_ev     (c_ev),
    .c_valid  (c_valid),
    .c_fill   (c_fill),
    .wb_valid (wb_valid),
    .wb_ready (wb_ready),
    .wb_last  (wb_last),
    .stall    (stall),
    .count    (ev_count)
  );

  // register file, core domain
  llc_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .sweep_busy   (sweep_busy),
    .core_up      (core_up),
    .wreq         (wreq),
    .waddr        (waddr),
    .wdata        (wdata),
    .wstrb        (wstrb),
    .wack         (wack),
    .bresp        (bresp),
    .rreq         (rreq),
    .raddr        (raddr),
    .rack         (rack),
    .rdata        (rdata),
    .rresp        (rresp),
    .cot_override (cot_override),
    .cot_force    (cot_force),
    .threshold    (threshold),
    .cot_on       (cot_on),
    .counter      (reuse_count),
    .inj_arm      (inj_arm),
    .inj_target   (inj_target),
    .inj_double   (inj_double),
    .inj_word     (inj_word),
    .inj_bit0     (inj_bit0),
    .inj_bit1     (inj_bit1),
    .inj_applied  (home_inj_applied | near_inj_applied),
    .tinj_en      (tinj_en),
    .tinj_double  (tinj_double),
    .tinj_set     (tinj_set),
    .tinj_way     (tinj_way),
    .tinj_bit0    (tinj_bit0),
    .tinj_bit1    (tinj_bit1),
    .log_clear    (log_clear),
    .ev_clear     (ev_clear),
    .tag_ce       (tag_ce),
    .tag_ue       (tag_ue),
    .tag_hard     (tag_hard),
    .tag_first    (tag_first),
    .data_ce      (data_ce),
    .data_ue      (data_ue),
    .data_first   (data_first),
    .near_ce      (near_ce),
    .near_ue      (near_ue),
    .near_first   (near_first),
    .ev_count     (ev_count)
  );

  // AXI4-Lite slave, axi_clk domain
  llc_axi_slave u_axi_slave (
    .axi_clk     (axi_clk),
    .rst_n       (rst_axi_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr[11:2]),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr[11:2]),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .core_up     (core_up),
    .core_sync_n (core_sync_n),
    .wreq        (wreq),
    .waddr       (waddr),
    .wdata       (wdata),
    .wstrb       (wstrb),
    .wack        (wack),
    .bresp       (bresp),
    .rreq        (rreq),
    .raddr       (raddr),
    .rack        (rack),
    .rdata       (rdata),
    .rresp       (rresp)
  );

endmodule
