module llc_quad #(
  localparam int QUAD_CHAINS = 3,
  localparam int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cmd_rd,
  input  logic                   cmd_wr,
  input  logic                   cmd_merge,
  input  logic [7:0]             cmd_set,
  input  logic [1:0]             cmd_rd_way,
  input  logic [1:0]             cmd_wr_way,

  input  logic [511:0]           wr_data,
  input  logic [63:0]            wr_be,
  input  logic [7:0]             wr_poison,
  input  logic                   wr_inj,
  input  logic [2:0]             wr_inj_word,
  input  logic [6:0]             wr_inj_bit0,
  input  logic [6:0]             wr_inj_bit1,
  input  logic                   wr_inj_double,

  output logic                   rd_valid,
  output logic [575:0]           rd_code,
  output logic [7:0]             rd_ce,
  output logic [7:0]             rd_ue,

  input  logic                   scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUAD_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUAD_CHAINS-1:0] scan_out
);

  logic [3:0]             rd_way6;
  logic [7:0]             rd_set6;
  logic                   rd_valid7;
  logic                   rd_valid8;
  logic                   merge8;
  logic                   merge9;
  logic                   wr_valid9;
  logic [3:0]             wr_way10;
  logic [7:0]             wr_set10;
  logic [3:0][7:0][71:0]  way_line;
  logic [7:0][71:0]       wr_line;
  logic                   inj_clk;
  logic [7:0][63:0]       bus_data;
  logic [7:0][7:0]        bus_keep;
  logic [7:0]             bus_poison;
  logic                   bus_inj;
  logic [2:0]             bus_inj_word;
  logic [6:0]             bus_inj_bit0;
  logic [6:0]             bus_inj_bit1;
  logic                   bus_inj_double;

  assign scan_out = '0;

  llc_quad_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_rd        (cmd_rd),
    .cmd_wr        (cmd_wr),
    .cmd_merge     (cmd_merge),
    .cmd_set       (cmd_set),
    .cmd_rd_way    (cmd_rd_way),
    .cmd_wr_way    (cmd_wr_way),
    .rd_way6       (rd_way6),
    .rd_set6       (rd_set6),
    .rd_valid7     (rd_valid7),
    .rd_valid8     (rd_valid8),
    .rd_valid      (rd_valid),
    .merge8        (merge8),
    .merge9        (merge9),
    .wr_valid9     (wr_valid9),
    .wr_way10      (wr_way10),
    .wr_set10      (wr_set10)
  );

  // Write bus registers beside the pins. The slices' merge and encode read them
  // across the quadrant in cycle 10. The byte selects are formed ahead of the
  // register to keep the merge flag out of that cycle.
  for (genvar word = 0; word < 8; word++) begin : g_bus
    logic bus_clk;

    llc_icg u_icg_bus (
      .clk     (clk),
      .en      (wr_valid9),
      .scan_en (scan_en),
      .gclk    (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      bus_data[word] <= wr_data[64*word +: 64];
      bus_keep[word] <= {8{merge9}} & ~wr_be[8*word +: 8];
      bus_poison[word] <= wr_poison[word];
    end
  end

  llc_icg u_icg_inj (
    .clk     (clk),
    .en      (wr_valid9),
    .scan_en (scan_en),
    .gclk    (inj_clk)
  );

  always_ff @(posedge inj_clk) begin
    bus_inj <= wr_inj;
    bus_inj_word <= wr_inj_word;
    bus_inj_bit0 <= wr_inj_bit0;
    bus_inj_bit1 <= wr_inj_bit1;
    bus_inj_double <= wr_inj_double;
  end

  // home ways
  llc_quad_way u_way0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_way6[0]),
    .rd_set  (rd_set6),
    .wr_en   (wr_way10[0]),
    .wr_set  (wr_set10),
    .wr_line (wr_line),
    .rd_line (way_line[0])
  );

  llc_quad_way u_way1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_way6[1]),
    .rd_set  (rd_set6),
    .wr_en   (wr_way10[1]),
    .wr_set  (wr_set10),
    .wr_line (wr_line),
    .rd_line (way_line[1])
  );

  llc_quad_way u_way2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_way6[2]),
    .rd_set  (rd_set6),
    .wr_en   (wr_way10[2]),
    .wr_set  (wr_set10),
    .wr_line (wr_line),
    .rd_line (way_line[2])
  );

  llc_quad_way u_way3 (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_way6[3]),
    .rd_set  (rd_set6),
    .wr_en   (wr_way10[3]),
    .wr_set  (wr_set10),
    .wr_line (wr_line),
    .rd_line (way_line[3])
  );

  // one slice per 72-bit word; only LANES = 8 is built, which corrects the whole line in cycle 8
  for (genvar word = 0; word < LANES; word++) begin : g_slice
    logic [3:0][71:0] way_code;

    for (genvar way = 0; way < 4; way++) begin : g_way
      assign way_code[way] = way_line[way][word];
    end

    llc_quad_slice #(
      .WORD (word)
    ) u_slice (
      .clk            (clk),
      .scan_en        (scan_en),
      .way_code       (way_code),
      .rd_way6        (rd_way6),
      .rd_valid7      (rd_valid7),
      .rd_valid8      (rd_valid8),
      .merge8         (merge8),
      .merge9         (merge9),
      .rd_code        (rd_code[72*word +: 72]),
      .rd_ce          (rd_ce[word]),
      .rd_ue          (rd_ue[word]),
      .bus_data       (bus_data[word]),
      .bus_keep       (bus_keep[word]),
      .bus_poison     (bus_poison[word]),
      .bus_inj        (bus_inj),
      .bus_inj_word   (bus_inj_word),
      .bus_inj_bit0   (bus_inj_bit0),
      .bus_inj_bit1   (bus_inj_bit1),
      .bus_inj_double (bus_inj_double),
      .wr_code        (wr_line[word])
    );
  end

endmodule
