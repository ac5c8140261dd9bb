module llc_tag_array (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         row_read,
  input  logic [7:0]   read_set,
  input  logic         row_write,
  input  logic [7:0]   write_set,
  input  logic [735:0] write_row,
  output logic [735:0] read_row,
  input  logic         state_read,
  input  logic [6:0]   state_read_word,
  output logic [63:0]  state_data,
  input  logic         state_write,
  input  logic [6:0]   state_write_word,
  input  logic [63:0]  state_write_data,
  input  logic [63:0]  state_write_mask
);

  // entry e sits at row bits [48e+47:48e] as two zero bits, check[6:0], valid and tag[37:0]
  logic [767:0] macro_wdata;
  // the two spare bits of every entry are written zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [767:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   macro_addr;
  logic         macro_ce;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    assign macro_wdata[48 * entry +: 48] = {2'b00, write_row[46 * entry +: 46]};
    assign read_row[46 * entry +: 46] = macro_rdata[48 * entry +: 46];
  end

  // a row write in t2 never meets a t0 read, because issue leaves that cycle empty
  assign macro_ce = row_read | row_write;
  assign macro_addr = row_write ? write_set : read_set;

  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    llc_ram_256x128 u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (row_write),
      .addr    (macro_addr),
      .wdata   (macro_wdata[128 * macro +: 128]),
      .rdata   (macro_rdata[128 * macro +: 128])
    );
  end

  // state words, two sets each
  llc_rf_128x64 u_state (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (state_read),
    .raddr   (state_read_word),
    .rdata   (state_data),
    .wen     (state_write),
    .waddr   (state_write_word),
    .wdata   (state_write_data),
    .wmask   (state_write_mask)
  );

endmodule
