module llc_quad_slice
  import llc_ecc_pkg::*;
#(
  parameter int WORD = 0
) (
  input  logic             clk,
  input  logic             scan_en,

  input  logic [3:0][71:0] way_code,
  input  logic [3:0]       rd_way6,
  input  logic             rd_valid7,
  input  logic             rd_valid8,
  input  logic             merge8,
  input  logic             merge9,
  output logic [71:0]      rd_code,
  output logic             rd_ce,
  output logic             rd_ue,

  input  logic [63:0]      bus_data,
  input  logic [7:0]       bus_keep,
  input  logic             bus_poison,
  input  logic             bus_inj,
  input  logic [2:0]       bus_inj_word,
  input  logic [6:0]       bus_inj_bit0,
  input  logic [6:0]       bus_inj_bit1,
  input  logic             bus_inj_double,
  output logic [71:0]      wr_code
);

  logic          raw8_clk;
  logic          rd_clk;
  logic          raw9_clk;
  logic          merge10_clk;
  logic [3:0]    rd_way7;
  logic [71:0]   selected;
  logic [71:0]   raw8;
  logic [71:0]   raw9;
  ecc72_result_t corrected;
  logic [71:0]   merge10_code;
  logic          merge10_ue;
  logic          inject;
  logic [63:0]   merged;
  logic          poison;
  logic [7:0]    check;
  logic [71:0]   flip;

  // stage clock gates
  llc_icg u_icg_raw8 (
    .clk     (clk),
    .en      (rd_valid7),
    .scan_en (scan_en),
    .gclk    (raw8_clk)
  );

  llc_icg u_icg_rd (
    .clk     (clk),
    .en      (rd_valid8),
    .scan_en (scan_en),
    .gclk    (rd_clk)
  );

  llc_icg u_icg_raw9 (
    .clk     (clk),
    .en      (merge8),
    .scan_en (scan_en),
    .gclk    (raw9_clk)
  );

  llc_icg u_icg_merge10 (
    .clk     (clk),
    .en      (merge9),
    .scan_en (scan_en),
    .gclk    (merge10_clk)
  );

  // way select, from a local copy of the read way
  always_ff @(posedge clk) begin
    rd_way7 <= rd_way6;
  end

  always_comb begin
    selected = '0;
    for (int way = 0; way < 4; way++) begin
      selected = selected | (way_code[way] & {72{rd_way7[way]}});
    end
  end

  always_ff @(posedge raw8_clk) begin
    raw8 <= selected;
  end

  // correction
  assign corrected = ecc72_correct(raw8);

  always_ff @(posedge rd_clk) begin
    rd_code <= corrected.code;
    rd_ce <= corrected.ce;
    rd_ue <= corrected.ue;
  end

  // the merge takes the raw word on purpose; rd_code is loaded on the same edge,
  // so the corrected word can replace raw9 at the merge register with no change in timing
  always_ff @(posedge raw9_clk) begin
    raw9 <= raw8;
  end

  always_ff @(posedge merge10_clk) begin
    merge10_code <= raw9;
    merge10_ue <= rd_ue;
  end

  // merge, poison and encode, from the write bus registers at the pins
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      merged[8*byte_index +: 8] = bus_keep[byte_index] ? merge10_code[8*byte_index +: 8] : bus_data[8*byte_index +: 8];
    end
  end

  assign poison = bus_poison | (merge10_ue & |bus_keep);
  assign check = ecc72_encode(merged) ^ (poison ? POISON : 8'h00);

  // injected flips
  assign inject = bus_inj & (bus_inj_word == 3'(WORD));

  // a double flip with equal indices cancels, leaving the word unchanged
  always_comb begin
    for (int bit_index = 0; bit_index < 72; bit_index++) begin
      flip[bit_index] = inject & ((bus_inj_bit0 == 7'(bit_index)) ^ (bus_inj_double & (bus_inj_bit1 == 7'(bit_index))));
    end
  end

  assign wr_code = {check, merged} ^ flip;

endmodule
