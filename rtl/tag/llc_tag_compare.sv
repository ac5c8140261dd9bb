module llc_tag_compare (
  input  logic [735:0] macro_row,
  input  logic [735:0] t2_row,
  input  logic [735:0] hold_row,
  input  logic         row_from_t2,
  input  logic         row_from_hold,
  input  logic         row_from_macro,
  input  logic [15:0]  inject_ways,
  input  logic [45:0]  inject_bits,
  input  logic [37:0]  tag,
  input  logic [15:0]  retired,
  input  logic [15:0]  invalidate,
  output logic [735:0] row,
  output logic [15:0]  valid,
  output logic [15:0]  match,
  output logic [15:0]  error,
  output logic [111:0] syndromes,
  output logic [735:0] scrubbed_row
);

  import llc_ecc_pkg::*;

  logic [735:0] flip;
  logic [735:0] read_row;

  // stuck-cell injection on the macro output only
  for (genvar entry = 0; entry < 16; entry++) begin : g_flip
    assign flip[46 * entry +: 46] = inject_bits & {46{inject_ways[entry]}};
  end

  assign read_row = macro_row ^ flip;

  // the one-hot selects are registered in t0, so only the macro data arrives late
  assign row = (t2_row & {736{row_from_t2}}) | (hold_row & {736{row_from_hold}}) | (read_row & {736{row_from_macro}});

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic [45:0]   code;
    logic [45:0]   read_code;
    logic [6:0]    syndrome;
    // only the corrected word is used here, the flags are judged from the syndromes in the scrub
    /* verilator lint_off UNUSEDSIGNAL */
    ecc46_result_t result;
    /* verilator lint_on UNUSEDSIGNAL */

    assign code = row[46 * entry +: 46];
    assign valid[entry] = code[38] & ~retired[entry];
    assign match[entry] = valid[entry] && code[37:0] == tag;

    // syndromes of every entry in parallel, taken before the row select: a row from t2 or the
    // hold register was written with correct codes, so only the macro row can hold an error
    assign read_code = read_row[46 * entry +: 46];
    assign syndrome = ecc46_syndrome(read_code);
    assign error[entry] = row_from_macro & |syndrome & ~retired[entry];
    assign result = ecc46_correct(read_code);
    assign syndromes[7 * entry +: 7] = syndrome & {7{error[entry]}};

    // retired entries and those the scrub invalidates are written back with the all-zero code word
    assign scrubbed_row[46 * entry +: 46] = (retired[entry] | invalidate[entry]) ? 46'd0 : (row_from_macro ? result.code : code);
  end

endmodule
