// Invariants of the tag pipeline, bound into llc_tag and proved by k-induction from any state
// that follows a reset, in function mode (scan_en low).
module llc_tag_check (
  input logic        clk,
  input logic        reset_n,
  input logic        scan_en,
  input logic        t0_array_read,
  input logic        t1_valid,
  input logic        t1_lookup,
  input logic        t1_error,
  input logic        t1_install,
  input logic        t1_scrub,
  input logic        t1_sweep,
  input logic [15:0] t1_entry,
  input logic        t1_same_set,
  input logic [7:0]  t1_set,
  input logic        t2_valid,
  input logic        t2_dirty_write,
  input logic [7:0]  t2_set,
  input logic [15:0] t2_dirty_row
);

  logic reset_seen = 1'b0;
  logic read_before;
  logic row_used;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
    read_before <= t0_array_read;
  end

  // clk toggles in every step of the solver, so that two steps make one cycle
  logic stepped;
  logic clk_before;

  llc_formal_step u_step (
    .clk        (clk),
    .stepped    (stepped),
    .clk_before (clk_before)
  );

  // the operations whose row reaches the compare in survivor-tag-row-use
  assign row_used = t1_valid & (t1_lookup & ~t1_error | t1_install | t1_scrub) | |t1_entry & ~t1_error;

  always_comb begin
    assume (!scan_en);
    if (stepped) begin
      assume (clk != clk_before);
    end
    if (reset_seen) begin
`ifdef DIRTY
      // t1 takes the dirty row from t2 only when both hold the same set, and a committed
      // operation that leaves its dirty row unwritten carries the row that the array holds
      assert (!t1_same_set || t1_set == t2_set);
      assert (!t2_valid || t2_dirty_write || t2_dirty_row == u_dirty.rows[t2_set]);
`endif
`ifdef DIRTY_LIVE
      // fails in the sweep, whose rows differ from what the array held before
      assert (!t2_valid || t2_dirty_row == u_dirty.rows[t2_set]);
`endif
`ifdef ROW_READ
      // an operation that uses its row read the macros in the cycle before
      assert (!row_used || read_before);
`endif
`ifdef ROW_READ_LIVE
      // fails in the sweep, which reads nothing
      assert (!(t1_valid & t1_sweep) || read_before);
`endif
    end
    cover (reset_seen & reset_n & t2_valid);
  end

endmodule

bind llc_tag llc_tag_check u_check (.*);
