module llc_cmd_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        c_valid,
  input  logic [7:0]  c_set,
  input  logic [3:0]  q_rd,
  input  logic [1:0]  q_rd_way,
  input  logic [3:0]  q_wr,
  input  logic        c_near_rd,
  input  logic        c_near_wr,
  input  logic        c_near_src,
  input  logic        c_near_merge,
  input  logic [1:0]  c_wsrc,
  input  logic        c_rsp,
  input  logic [11:0] c_rsp_id,
  input  logic [1:0]  c_rsp_src,
  input  logic        c_wb,
  input  logic        c_wb_src,
  output logic [7:0]  set_c6,
  output logic        near_rd_c6,
  output logic        near_rd_c7,
  output logic        near_rd_c8,
  output logic [1:0]  wsrc_c8,
  output logic        near_rd_c9,
  output logic        near_wr_c9,
  output logic        near_src_c9,
  output logic [4:0]  near_sel_c9,
  output logic        home_wr_c9,
  output logic [3:0]  q_rd_c9,
  output logic [7:0]  set_c10,
  output logic [1:0]  rd_way_c10,
  output logic        near_wr_c10,
  output logic        near_src_c10,
  output logic        near_merge_c9,
  output logic        rsp_c10,
  output logic [11:0] rsp_id_c10,
  output logic [1:0]  rsp_src_c10,
  output logic        wb_c10,
  output logic        line_near_c10
);

  localparam logic [1:0] WSRC_IDLE = 2'd3;
  localparam logic [1:0] WSRC_NEAR = 2'd2;
  localparam logic [1:0] RSP_NEAR = 2'd1;

  // control stages, index is the cycle in which the value is seen
  logic [9:6]  near_rd;
  logic [10:6] near_wr;
  logic [9:6]  home_wr;
  logic [10:6] rsp;
  logic [10:6] wb;
  logic [1:0]  wsrc [6:8];
  logic [4:0]  near_sel;
  logic [3:0]  q_read [6:9];

  // data stages
  logic [7:0]  set [6:10];
  logic [1:0]  rd_way [6:10];
  logic [10:6] near_src;
  logic [9:6]  near_merge;
  logic [11:0] rsp_id [6:10];
  logic [1:0]  rsp_src [6:10];
  logic [9:6]  wb_src;
  logic        line_near;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_rd <= '0;
      near_wr <= '0;
      home_wr <= '0;
      rsp <= '0;
      wb <= '0;
      for (int cycle = 6; cycle <= 9; cycle++) begin
        q_read[cycle] <= '0;
      end
      for (int cycle = 6; cycle <= 8; cycle++) begin
        wsrc[cycle] <= WSRC_IDLE;
      end
      near_sel <= '0;
    end else begin
      near_rd <= {near_rd[8:6], c_valid & c_near_rd};
      near_wr <= {near_wr[9:6], c_valid & c_near_wr};
      home_wr <= {home_wr[8:6], c_valid & |q_wr};
      rsp <= {rsp[9:6], c_valid & c_rsp};
      wb <= {wb[9:6], c_valid & c_wb};
      wsrc[6] <= c_valid ? c_wsrc : WSRC_IDLE;
      q_read[6] <= c_valid ? q_rd : 4'b0000;
      for (int cycle = 7; cycle <= 9; cycle++) begin
        q_read[cycle] <= q_read[cycle - 1];
      end
      for (int cycle = 7; cycle <= 8; cycle++) begin
        wsrc[cycle] <= wsrc[cycle - 1];
      end
      // One copy of the write bus's near-way select for each destination
      // (quadrants 0 to 3, then the near way), so that each one drives only the
      // 584 muxes beside the pins that it feeds.
      near_sel <= {5{wsrc[8] == WSRC_NEAR}};
    end
  end

  always_ff @(posedge clk) begin
    set[6] <= c_set;
    rd_way[6] <= q_rd_way;
    near_src <= {near_src[9:6], c_near_src};
    near_merge <= {near_merge[8:6], c_near_merge};
    rsp_id[6] <= c_rsp_id;
    rsp_src[6] <= c_rsp_src;
    wb_src <= {wb_src[8:6], c_wb_src};
    for (int cycle = 7; cycle <= 10; cycle++) begin
      set[cycle] <= set[cycle - 1];
      rd_way[cycle] <= rd_way[cycle - 1];
      rsp_id[cycle] <= rsp_id[cycle - 1];
      rsp_src[cycle] <= rsp_src[cycle - 1];
    end
    line_near <= (rsp[9] & rsp_src[9] == RSP_NEAR) | (wb[9] & wb_src[9]);
  end

  assign set_c6 = set[6];
  assign near_rd_c6 = near_rd[6];
  assign near_rd_c7 = near_rd[7];
  assign near_rd_c8 = near_rd[8];
  assign wsrc_c8 = wsrc[8];
  assign near_rd_c9 = near_rd[9];
  assign near_wr_c9 = near_wr[9];
  assign near_src_c9 = near_src[9];
  assign near_merge_c9 = near_merge[9];
  assign near_sel_c9 = near_sel;
  assign home_wr_c9 = home_wr[9];
  assign q_rd_c9 = q_read[9];
  assign set_c10 = set[10];
  assign rd_way_c10 = rd_way[10];
  assign near_wr_c10 = near_wr[10];
  assign near_src_c10 = near_src[10];
  assign rsp_c10 = rsp[10];
  assign rsp_id_c10 = rsp_id[10];
  assign rsp_src_c10 = rsp_src[10];
  assign wb_c10 = wb[10];
  assign line_near_c10 = line_near;

endmodule
