module llc_tag_prepare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        t0_valid,
  input  logic        t0_lookup,
  input  logic        t0_install,
  input  logic        t0_scrub,
  input  logic        t0_sweep,
  input  logic        t0_write,
  input  logic        t0_error,
  input  logic [15:0] t0_entry,
  input  logic [7:0]  t0_set,
  input  logic [37:0] t0_tag,
  input  logic [11:0] t0_id,
  input  logic        t0_full,
  input  logic        t0_counted,
  input  logic        t0_scrubbed,
  input  logic [4:0]  t0_fill_id,
  input  logic [16:0] t0_owner,
  input  logic        t0_hard,
  input  logic [15:0] t0_found_error,
  input  logic [15:0] t0_found_uncorrectable,
  input  logic [15:0] t0_avoid,
  input  logic        squash,
  input  logic        row_write,
  input  logic [7:0]  t2_set,
  input  logic        t2_forward,
  input  logic [15:0] t2_write_ways,
  input  logic        t2_near_write,
  input  logic        t2_near_copy,
  input  logic [7:0]  record2_set,
  input  logic [15:0] record2_ways,
  input  logic        record2_near,
  input  logic        record2_copy,
  input  logic [7:0]  record3_set,
  input  logic [15:0] record3_ways,
  input  logic        record3_near,
  input  logic        record3_copy,
  input  logic        hold_valid,
  input  logic [7:0]  hold_set,
  input  logic        inject_enable,
  input  logic [7:0]  inject_set,
  input  logic [15:0] inject_ways,
  input  logic [15:0] retired_ways,
  input  logic [15:0] install_match,
  output logic        t1_valid,
  output logic        t1_kill,
  output logic        t1_lookup,
  output logic        t1_install,
  output logic        t1_scrub,
  output logic        t1_sweep,
  output logic        t1_write,
  output logic        t1_error,
  output logic [15:0] t1_entry,
  output logic [7:0]  t1_set,
  output logic [37:0] t1_tag,
  output logic [11:0] t1_id,
  output logic        t1_full,
  output logic        t1_counted,
  output logic        t1_scrubbed,
  output logic [4:0]  t1_fill_id,
  output logic [16:0] t1_owner,
  output logic        t1_hard,
  output logic [15:0] t1_found_error,
  output logic [15:0] t1_found_uncorrectable,
  output logic [15:0] t1_avoid,
  output logic        t1_same_set,
  output logic        t1_row_from_t2,
  output logic        t1_row_from_hold,
  output logic        t1_row_from_macro,
  output logic        t1_row_from_scrub,
  output logic        t1_same_word,
  output logic        t1_same_word2,
  output logic [15:0] t1_inject_ways,
  output logic [15:0] t1_retired,
  output logic [15:0] t1_read_block,
  output logic        t1_near_block,
  output logic        t1_copy_pending,
  output logic [15:0] t1_wake
);

  logic        record1_match;
  logic        record2_match;
  logic        record3_match;
  logic [15:0] pending_ways;
  logic        near_pending;
  logic        copy_pending;
  logic        same_set;
  logic        from_t2;
  logic        hold_match;

  // writes of the operations committed two to four cycles before this one's t1
  assign record1_match = t2_set == t0_set;
  assign record2_match = record2_set == t0_set;
  assign record3_match = record3_set == t0_set;
  assign pending_ways = (record1_match ? t2_write_ways : 16'd0) | (record2_match ? record2_ways : 16'd0) | (record3_match ? record3_ways : 16'd0);
  assign near_pending = (record1_match & t2_near_write) | (record2_match & record2_near) | (record3_match & record3_near);
  assign copy_pending = (record1_match & t2_near_copy) | (record2_match & record2_copy) | (record3_match & record3_copy);

  assign same_set = t1_valid & (t0_set == t1_set);
  assign from_t2 = same_set & row_write;
  assign hold_match = hold_valid & (t0_set == hold_set);

  // one-hot row source of t1, in registers of their own because each fans out to every row bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_kill <= 1'b0;
      t1_row_from_t2 <= 1'b0;
      t1_row_from_hold <= 1'b0;
      t1_row_from_macro <= 1'b0;
    end
    else begin
      t1_valid <= t0_valid;
      t1_kill <= squash;
      t1_row_from_t2 <= from_t2;
      t1_row_from_hold <= ~from_t2 & hold_match;
      t1_row_from_macro <= ~from_t2 & ~hold_match;
    end
  end

  always_ff @(posedge clk) begin
    t1_lookup <= t0_lookup;
    t1_install <= t0_install;
    t1_scrub <= t0_scrub;
    t1_sweep <= t0_sweep;
    t1_write <= t0_write;
    t1_error <= t0_error;
    t1_entry <= t0_entry;
    t1_set <= t0_set;
    t1_tag <= t0_tag;
    t1_id <= t0_id;
    t1_full <= t0_full;
    t1_counted <= t0_counted;
    t1_scrubbed <= t0_scrubbed;
    t1_fill_id <= t0_fill_id;
    t1_owner <= t0_owner;
    t1_hard <= t0_hard;
    t1_found_error <= t0_found_error;
    t1_found_uncorrectable <= t0_found_uncorrectable;
    t1_avoid <= t0_avoid;
    t1_same_set <= same_set;
    // an install reading the row of its set's latest scrub, held or from t2, which the scrub may have
    // cleared of uncorrectable ways that only a read of the macro finds again
    t1_row_from_scrub <= t0_install & (hold_match | (from_t2 & t1_scrub));
    t1_same_word <= t1_valid & (t0_set[7:1] == t1_set[7:1]);
    t1_same_word2 <= t2_forward & (t0_set[7:1] == t2_set[7:1]);
    t1_inject_ways <= (inject_enable && t0_set == inject_set) ? inject_ways : 16'd0;
    // the operation four ahead writes in the cycle this one reads, so its ways are taken in any set
    t1_retired <= retired_ways;
    t1_read_block <= pending_ways | record3_ways;
    t1_near_block <= near_pending | record3_near;
    t1_copy_pending <= copy_pending;
    t1_wake <= install_match;
  end

endmodule
