module llc_near
  import llc_ecc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            set_c6,
  input  logic                  near_rd_c6,
  input  logic                  near_rd_c7,
  input  logic                  near_rd_c8,
  input  logic                  near_rd_c9,
  input  logic                  near_wr_c9,
  input  logic                  near_src_c9,
  input  logic [7:0]            set_c10,
  input  logic                  near_wr_c10,
  input  logic                  near_src_c10,
  input  logic                  near_merge_c9,
  input  logic [511:0]          wr_data,
  input  logic [63:0]           wr_be,
  input  logic [7:0]            wr_poison,
  input  logic [7:0][71:0]      copy_code,
  input  logic                  inj_arm,
  input  logic                  inj_target,
  input  logic                  inj_double,
  input  logic [2:0]            inj_word,
  input  logic [6:0]            inj_bit0,
  input  logic [6:0]            inj_bit1,
  output logic                  inj_applied,
  output logic [511:0]          out_data,
  output logic [7:0]            out_ue,
  output logic                  line_valid,
  output logic [511:0]          line_data,
  output logic [7:0]            line_ce,
  output logic [7:0]            line_ue
);

  localparam int LANES = 8;

  logic                  ram_ce;
  logic                  ram_we;
  logic [7:0]            ram_addr;
  logic [3:0][127:0]     data_rdata;
  logic [63:0]           check_rdata;
  logic [3:0][127:0]     data_wdata;
  logic [63:0]           check_wdata;

  logic                  raw_gclk;
  logic                  out_gclk;
  logic                  line_gclk;
  logic                  bus_gclk;
  logic [7:0][71:0]      raw_code;
  logic [7:0][71:0]      raw_q;
  logic [7:0][63:0]      fixed_data;
  logic [7:0]            fixed_ce;
  logic [7:0]            fixed_ue;
  logic [7:0][63:0]      out_q;
  logic [7:0]            out_ce_q;
  logic [7:0][63:0]      line_q;

  logic [7:0][63:0]      bus_data;
  logic [63:0]           bus_be;
  logic                  bus_load;
  logic                  merge_c10;
  logic [63:0]           line_byte;
  logic [7:0]            bus_poison;
  logic [7:0][63:0]      merged;
  logic [7:0]            poison;
  logic [7:0][71:0]      encoded;
  logic [7:0][71:0]      write_code;

  logic                  inj_q;
  logic                  inj_double_q;
  logic [2:0]            inj_word_q;
  logic [6:0]            inj_bit0_q;
  logic [6:0]            inj_bit1_q;
  logic [7:0][71:0]      flip;

  // macros, read in cycle 6 and written in cycle 10
  assign ram_ce = near_rd_c6 | near_wr_c10;
  assign ram_we = near_wr_c10;
  assign ram_addr = near_wr_c10 ? set_c10 : set_c6;

  for (genvar pair = 0; pair < 4; pair++) begin : g_data
    llc_ram_256x128 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ram_ce),
      .we      (ram_we),
      .addr    (ram_addr),
      .wdata   (data_wdata[pair]),
      .rdata   (data_rdata[pair])
    );
  end

  llc_ram_256x64 u_check (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (check_wdata),
    .rdata   (check_rdata)
  );

  for (genvar word = 0; word < 8; word++) begin : g_layout
    assign raw_code[word] = {check_rdata[8*word +: 8], data_rdata[word/2][64*(word%2) +: 64]};
    assign data_wdata[word/2][64*(word%2) +: 64] = write_code[word][63:0] ^ flip[word][63:0];
    assign check_wdata[8*word +: 8] = write_code[word][71:64] ^ flip[word][71:64];
  end

  // raw line, end of cycle 7
  llc_icg u_raw_icg (
    .clk     (clk),
    .en      (near_rd_c7),
    .scan_en (scan_en),
    .gclk    (raw_gclk)
  );

  always_ff @(posedge raw_gclk) begin
    raw_q <= raw_code;
  end

  // correction lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ecc72_result_t result;
    assign result = ecc72_correct(raw_q[lane]);
    assign fixed_data[lane] = result.code[63:0];
    assign fixed_ce[lane] = result.ce;
    assign fixed_ue[lane] = result.ue;
  end

  // near output register, end of cycle 8
  llc_icg u_out_icg (
    .clk     (clk),
    .en      (near_rd_c8),
    .scan_en (scan_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    out_q <= fixed_data;
    out_ce_q <= fixed_ce;
    out_ue <= fixed_ue;
  end

  assign out_data = out_q;

  // delayed corrected line, end of cycle 9
  llc_icg u_line_icg (
    .clk     (clk),
    .en      (near_rd_c9),
    .scan_en (scan_en),
    .gclk    (line_gclk)
  );

  always_ff @(posedge line_gclk) begin
    line_q <= out_q;
    line_ce <= out_ce_q;
    line_ue <= out_ue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= near_rd_c9;
    end
  end

  assign line_data = line_q;

  // write bus, end of cycle 9
  assign bus_load = near_wr_c9 & near_src_c9;

  llc_icg u_bus_icg (
    .clk     (clk),
    .en      (bus_load),
    .scan_en (scan_en),
    .gclk    (bus_gclk)
  );

  always_ff @(posedge bus_gclk) begin
    bus_data <= wr_data;
    bus_be <= wr_be;
    bus_poison <= wr_poison;
  end

  // merge selects, end of cycle 9
  // Each byte's choice of the corrected line is registered here from the enables that the bus
  // register takes at the same edge. A single merge flag fanned out to all 512 bits missed
  // the check macro's setup.
  always_ff @(posedge clk) begin
    merge_c10 <= near_merge_c9;
    line_byte <= near_merge_c9 ? ~(bus_load ? wr_be : bus_be) : '0;
  end

  // merge into the corrected line and encode, cycle 10
  for (genvar word = 0; word < 8; word++) begin : g_encode
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      assign merged[word][8*byte_index +: 8] = line_byte[8*word + byte_index] ? line_q[word][8*byte_index +: 8] : bus_data[word][8*byte_index +: 8];
    end
    assign poison[word] = bus_poison[word] | (merge_c10 & line_ue[word] & ~&bus_be[8*word +: 8]);
    assign encoded[word] = {ecc72_encode(merged[word]) ^ (poison[word] ? POISON : 8'h00), merged[word]};
  end

  assign write_code = near_src_c10 ? encoded : copy_code;

  // data error injection on the next near write
  assign inj_applied = inj_arm & inj_target & near_wr_c9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_q <= 1'b0;
    end else begin
      inj_q <= inj_applied;
    end
  end

  always_ff @(posedge clk) begin
    if (inj_applied) begin
      inj_double_q <= inj_double;
      inj_word_q <= inj_word;
      inj_bit0_q <= inj_bit0;
      inj_bit1_q <= inj_bit1;
    end
  end

  // a double flip with equal indices cancels, leaving the word unchanged
  for (genvar word = 0; word < 8; word++) begin : g_flip
    for (genvar bit_index = 0; bit_index < 72; bit_index++) begin : g_bit
      assign flip[word][bit_index] = inj_q & inj_word_q == 3'(word) & ((inj_bit0_q == 7'(bit_index)) ^ (inj_double_q & inj_bit1_q == 7'(bit_index)));
    end
  end

endmodule
