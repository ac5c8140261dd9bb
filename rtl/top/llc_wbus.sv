module llc_wbus (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [1:0]   wsrc_c8,
  input  logic [4:0]   near_sel_c9,
  input  logic         home_wr_c9,
  input  logic [511:0] qd_data,
  input  logic [63:0]  qd_be,
  input  logic [511:0] fl_data,
  input  logic [7:0]   fl_poison,
  input  logic [511:0] near_data,
  input  logic [7:0]   near_ue,
  input  logic         inj_arm,
  input  logic         inj_target,
  input  logic         inj_double,
  input  logic [2:0]   inj_word,
  input  logic [6:0]   inj_bit0,
  input  logic [6:0]   inj_bit1,
  output logic         inj_applied,
  output logic [4:0][511:0] wr_data,
  output logic [4:0][63:0]  wr_be,
  output logic [4:0][7:0]   wr_poison,
  output logic         wr_inj,
  output logic [2:0]   wr_inj_word,
  output logic [6:0]   wr_inj_bit0,
  output logic [6:0]   wr_inj_bit1,
  output logic         wr_inj_double
);

  localparam logic [1:0] WSRC_QUEUE = 2'd0;

  logic         source_gclk;
  logic         take_fill;
  logic [511:0] source_data;
  logic [63:0]  source_be;
  logic [7:0]   source_poison;

  // source register, end of cycle 8
  assign take_fill = wsrc_c8 != WSRC_QUEUE;

  llc_icg u_source_icg (
    .clk     (clk),
    .en      (~wsrc_c8[1]),
    .scan_en (scan_en),
    .gclk    (source_gclk)
  );

  always_ff @(posedge source_gclk) begin
    source_data <= take_fill ? fl_data : qd_data;
    source_be <= take_fill ? '1 : qd_be;
    source_poison <= take_fill ? fl_poison : '0;
  end

  // final select, cycle 9, one copy for each destination
  for (genvar dest = 0; dest < 5; dest++) begin : g_dest
    assign wr_data[dest] = near_sel_c9[dest] ? near_data : source_data;
    assign wr_be[dest] = near_sel_c9[dest] ? '1 : source_be;
    assign wr_poison[dest] = near_sel_c9[dest] ? near_ue : source_poison;
  end

  // data error injection on the next home write
  assign wr_inj = inj_arm & ~inj_target & home_wr_c9;
  assign wr_inj_word = inj_word;
  assign wr_inj_bit0 = inj_bit0;
  assign wr_inj_bit1 = inj_bit1;
  assign wr_inj_double = inj_double;
  assign inj_applied = wr_inj;

endmodule
