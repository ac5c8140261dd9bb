module llc_tag #(
  localparam int TAG_CHAINS = 20
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rq_valid,
  input  logic [45:0]           rq_addr,
  input  logic [1:0]            rq_op,
  input  logic [11:0]           rq_id,
  input  logic [511:0]          rq_data,
  input  logic [63:0]           rq_be,
  output logic                  rq_ready,
  input  logic                  inst_valid,
  input  logic [45:0]           inst_addr,
  input  logic [4:0]            inst_fid,
  output logic                  inst_ready,
  input  logic                  wb_avail,
  input  logic                  cot_on,
  output logic [511:0]          qd_data,
  output logic [63:0]           qd_be,
  output logic                  c_valid,
  output logic [7:0]            c_set,
  output logic [3:0]            q_rd,
  output logic [1:0]            q_rd_way,
  output logic [3:0]            q_wr,
  output logic [1:0]            q_wr_way,
  output logic                  q_merge,
  output logic                  c_near_rd,
  output logic                  c_near_wr,
  output logic                  c_near_src,
  output logic                  c_near_merge,
  output logic [1:0]            c_wsrc,
  output logic                  c_rsp,
  output logic [11:0]           c_rsp_id,
  output logic [1:0]            c_rsp_src,
  output logic                  c_wb,
  output logic                  c_wb_src,
  output logic [45:0]           c_wb_addr,
  output logic                  c_fill,
  output logic                  c_fill_drop,
  output logic [4:0]            c_fill_id,
  output logic                  c_miss,
  output logic [45:0]           c_miss_addr,
  output logic                  c_count,
  output logic                  c_count_near,
  output logic [7:0]            c_ev,
  output logic [2:0]            c_tag_err,
  output logic [3:0]            c_err_way,
  output logic                  sweep_busy,
  input  logic                  tinj_en,
  input  logic [7:0]            tinj_set,
  input  logic [3:0]            tinj_way,
  input  logic [5:0]            tinj_bit0,
  input  logic [5:0]            tinj_bit1,
  input  logic                  tinj_double,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAG_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TAG_CHAINS-1:0] scan_out
);

  // reset and injection registers
  logic         reset_n;
  logic         inject_enable;
  logic [7:0]   inject_set;
  logic [15:0]  inject_ways;
  logic [45:0]  inject_bits;
  logic         tinj_en_pin;
  logic [7:0]   tinj_set_pin;
  logic [3:0]   tinj_way_pin;
  logic [5:0]   tinj_bit0_pin;
  logic [5:0]   tinj_bit1_pin;
  logic         tinj_double_pin;
  logic         copy_on_touch;

  // queue to issue
  logic         queue_ready;
  logic [15:0]  queue_select;
  logic [45:0]  queue_addr;
  logic [1:0]   queue_op;
  logic [11:0]  queue_id;
  logic         queue_full;
  logic         queue_counted;
  logic         queue_scrubbed;
  logic         woken_ready;
  logic         lookup_issue;
  logic [45:0]  install_addr;
  logic [15:0]  install_match;

  // t0
  logic         t0_valid;
  logic         t0_lookup;
  logic         t0_install;
  logic         t0_scrub;
  logic         t0_sweep;
  logic         t0_write;
  logic         t0_error;
  logic [15:0]  t0_entry;
  logic [7:0]   t0_set;
  logic [37:0]  t0_tag;
  logic [11:0]  t0_id;
  logic         t0_full;
  logic         t0_counted;
  logic         t0_scrubbed;
  logic [4:0]   t0_fill_id;
  logic [16:0]  t0_owner;
  logic         t0_hard;
  logic [15:0]  t0_found_error;
  logic [15:0]  t0_found_uncorrectable;
  logic [15:0]  t0_avoid;
  logic         t0_array_read;
  logic [15:0]  retired_ways;
  logic         retire_full;
  logic         t1_row_from_t2;
  logic         t1_row_from_hold;
  logic         t1_row_from_macro;
  logic         t1_row_from_scrub;

  // t1
  logic         t1_valid;
  logic         t1_kill;
  logic         t1_lookup;
  logic         t1_install;
  logic         t1_scrub;
  logic         t1_sweep;
  logic         t1_write;
  logic         t1_error;
  logic [15:0]  t1_entry;
  logic [7:0]   t1_set;
  logic [37:0]  t1_tag;
  logic [11:0]  t1_id;
  logic         t1_full;
  logic         t1_counted;
  logic         t1_scrubbed;
  logic [4:0]   t1_fill_id;
  logic [16:0]  t1_owner;
  logic         t1_hard;
  logic [15:0]  t1_found_error;
  logic [15:0]  t1_found_uncorrectable;
  logic [15:0]  t1_avoid;
  logic         t1_same_set;
  logic         t1_same_word;
  logic         t1_same_word2;
  logic [15:0]  t1_inject_ways;
  logic [15:0]  t1_retired;
  logic [15:0]  t1_read_block;
  logic         t1_near_block;
  logic         t1_copy_pending;
  logic [15:0]  t1_wake;
  logic [735:0] macro_row;
  logic [63:0]  state_data;
  logic [15:0]  retired;
  logic [735:0] row;
  logic [15:0]  valid_ways;
  logic [15:0]  match;
  logic [15:0]  error_ways;
  logic [111:0] syndromes;
  logic [735:0] scrubbed_row;
  logic [15:0]  dirty_array_row;
  logic [15:0]  dirty_row;
  logic [15:0]  read_block;
  logic         near_block;
  logic         copy_pending;

  // t1 decisions
  logic         hit;
  logic         tag_error;
  logic         squash;
  logic         commit;
  logic         replay;
  logic         state_write;
  logic [1:0]   state_halves;
  logic         forward;
  logic [63:0]  forward_next;
  logic         dirty_write;
  logic [15:0]  dirty_next;
  logic         row_write;
  logic [735:0] row_next;
  logic [15:0]  read_ways;
  logic [15:0]  write_ways;
  logic         merge;
  logic         near_read;
  logic         near_write;
  logic         near_source;
  logic         near_merge;
  logic [1:0]   write_source;
  logic         respond;
  logic [1:0]   response_source;
  logic         writeback;
  logic         writeback_source;
  logic [37:0]  victim_tag;
  logic         fill;
  logic         fill_drop;
  logic         miss;
  logic         count;
  logic         count_near;
  logic [6:0]   events;
  logic [2:0]   tag_errors;
  logic [15:0]  report_ways;
  logic [15:0]  retire_way;

  // t2
  logic         t2_present;
  logic         t2_valid;
  logic         t2_tag_error;
  logic         t2_hit;
  logic         t2_write;
  logic         t2_error;
  logic [15:0]  t2_entry;
  logic         t2_install;
  logic [15:0]  t2_wake;
  logic         t2_state_write;
  logic [63:0]  t2_state_mask;
  logic         forward2;
  logic [63:0]  forward2_word;
  logic [7:0]   t2_set;
  logic         t2_row_write;
  logic [735:0] t2_row;
  logic         t2_forward;
  logic [63:0]  t2_forward_word;
  logic         t2_dirty_write;
  logic [15:0]  t2_dirty_row;
  logic [15:0]  t2_write_ways;
  logic         t2_near_write;
  logic         t2_near_copy;
  logic [15:0]  t2_retire;
  logic         t2_scrub;
  logic [16:0]  t2_owner;
  logic [16:0]  t2_source;
  logic [7:0]   record2_set;
  logic [15:0]  record2_ways;
  logic         record2_near;
  logic         record2_copy;
  logic [7:0]   record3_set;
  logic [15:0]  record3_ways;
  logic         record3_near;
  logic         record3_copy;
  logic [15:0]  data_select;
  logic         hold_valid;
  logic [7:0]   hold_set;
  logic [735:0] hold_row;
  logic [15:0]  hold_uncorrectable;

  assign scan_out = '0;

  // the reset from the top's tree is registered once more here, to drive its fanout within the cycle
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Injection settings are registered at the pins and decoded a cycle later.
  // Decoded straight from the pins, the short paths needed hold buffers that
  // the long ones had no setup slack to carry.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tinj_en_pin <= 1'b0;
      inject_enable <= 1'b0;
    end
    else begin
      tinj_en_pin <= tinj_en;
      inject_enable <= tinj_en_pin;
    end
  end

  always_ff @(posedge clk) begin
    tinj_set_pin <= tinj_set;
    tinj_way_pin <= tinj_way;
    tinj_bit0_pin <= tinj_bit0;
    tinj_bit1_pin <= tinj_bit1;
    tinj_double_pin <= tinj_double;
  end

  always_ff @(posedge clk) begin
    inject_set <= tinj_set_pin;
    for (int way = 0; way < 16; way++) begin
      inject_ways[way] <= tinj_way_pin == 4'(way);
    end
    for (int position = 0; position < 46; position++) begin
      inject_bits[position] <= tinj_bit0_pin == 6'(position) || (tinj_double_pin && tinj_bit1_pin == 6'(position));
    end
  end

  // copy-on-touch is registered on arrival as well, so t1 sees the counts of operations that
  // committed five or more cycles before it
  always_ff @(posedge clk) begin
    copy_on_touch <= cot_on;
  end

  // request queue
  llc_tag_queue u_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .accept           (~sweep_busy),
    .rq_valid         (rq_valid),
    .rq_addr          (rq_addr),
    .rq_op            (rq_op),
    .rq_id            (rq_id),
    .rq_data          (rq_data),
    .rq_be            (rq_be),
    .rq_ready         (rq_ready),
    .issue            (lookup_issue),
    .ready_any        (queue_ready),
    .select           (queue_select),
    .select_addr      (queue_addr),
    .select_op        (queue_op),
    .select_id        (queue_id),
    .select_full      (queue_full),
    .select_counted   (queue_counted),
    .select_scrubbed  (queue_scrubbed),
    .install_addr     (install_addr),
    .install_match    (install_match),
    .update_entry     (t2_entry & {16{t2_present}}),
    .update_commit    (t2_valid),
    .update_hit       (t2_hit),
    .update_write     (t2_write),
    .update_error     (t2_error),
    .update_tag_error (t2_tag_error),
    .release_line     (t1_entry & {16{t1_valid & ~t1_kill & (t1_error | hit)}}),
    .wake             (t2_valid & t2_install),
    .wake_entries     (t2_wake),
    .killed_entry     (t1_entry & {16{t1_kill}}),
    .woken_ready      (woken_ready),
    .data_select      (data_select),
    .qd_data          (qd_data),
    .qd_be            (qd_be)
  );

  // t0 issue
  llc_tag_issue u_issue (
    .clk                 (clk),
    .rst_n               (reset_n),
    .inst_valid          (inst_valid),
    .inst_addr           (inst_addr),
    .inst_fid            (inst_fid),
    .inst_ready          (inst_ready),
    .wb_avail            (wb_avail),
    .row_busy            (t2_row_write),
    .replay_hold         (t1_kill),
    .queue_ready         (queue_ready),
    .woken_ready         (woken_ready),
    .queue_select        (queue_select),
    .queue_addr          (queue_addr),
    .queue_op            (queue_op),
    .queue_id            (queue_id),
    .queue_full          (queue_full),
    .queue_counted       (queue_counted),
    .queue_scrubbed      (queue_scrubbed),
    .lookup_issue        (lookup_issue),
    .install_addr        (install_addr),
    .install_update      (t2_present & t2_install),
    .install_commit      (t2_valid),
    .install_tag_error   (t2_tag_error),
    .scrub_capture       (t1_valid & ~t1_kill & ((t1_lookup & ~t1_error) | t1_install)),
    .scrub_request       (tag_error),
    .scrub_request_set   (t1_set),
    .scrub_request_owner ({t1_install, t1_entry}),
    .scrub_request_hard  (t1_scrubbed),
    .scrub_request_syndromes (syndromes),
    .t0_valid            (t0_valid),
    .t0_lookup           (t0_lookup),
    .t0_install          (t0_install),
    .t0_scrub            (t0_scrub),
    .t0_sweep            (t0_sweep),
    .t0_write            (t0_write),
    .t0_error            (t0_error),
    .t0_entry            (t0_entry),
    .t0_set              (t0_set),
    .t0_tag              (t0_tag),
    .t0_id               (t0_id),
    .t0_full             (t0_full),
    .t0_counted          (t0_counted),
    .t0_scrubbed         (t0_scrubbed),
    .t0_fill_id          (t0_fill_id),
    .t0_owner            (t0_owner),
    .t0_hard             (t0_hard),
    .t0_found_error      (t0_found_error),
    .t0_found_uncorrectable (t0_found_uncorrectable),
    .t0_avoid            (t0_avoid),
    .t0_array_read       (t0_array_read),
    .sweep_busy          (sweep_busy)
  );

  llc_tag_retire u_retire (
    .clk         (clk),
    .rst_n       (reset_n),
    .lookup_set  (t0_set),
    .lookup_ways (retired_ways),
    .insert      (|t2_retire),
    .insert_set  (t2_set),
    .insert_way  (t2_retire),
    .full        (retire_full)
  );

  // t0 to t1
  llc_tag_prepare u_prepare (
    .clk             (clk),
    .rst_n           (reset_n),
    .t0_valid        (t0_valid),
    .t0_lookup       (t0_lookup),
    .t0_install      (t0_install),
    .t0_scrub        (t0_scrub),
    .t0_sweep        (t0_sweep),
    .t0_write        (t0_write),
    .t0_error        (t0_error),
    .t0_entry        (t0_entry),
    .t0_set          (t0_set),
    .t0_tag          (t0_tag),
    .t0_id           (t0_id),
    .t0_full         (t0_full),
    .t0_counted      (t0_counted),
    .t0_scrubbed     (t0_scrubbed),
    .t0_fill_id      (t0_fill_id),
    .t0_owner        (t0_owner),
    .t0_hard         (t0_hard),
    .t0_found_error  (t0_found_error),
    .t0_found_uncorrectable (t0_found_uncorrectable),
    .t0_avoid            (t0_avoid),
    .squash          (squash),
    .row_write       (row_write),
    .t2_set          (t2_set),
    .t2_forward      (t2_forward),
    .t2_write_ways   (t2_write_ways),
    .t2_near_write   (t2_near_write),
    .t2_near_copy    (t2_near_copy),
    .record2_set     (record2_set),
    .record2_ways    (record2_ways),
    .record2_near    (record2_near),
    .record2_copy    (record2_copy),
    .record3_set     (record3_set),
    .record3_ways    (record3_ways),
    .record3_near    (record3_near),
    .record3_copy    (record3_copy),
    .hold_valid      (hold_valid),
    .hold_set        (hold_set),
    .inject_enable   (inject_enable),
    .inject_set      (inject_set),
    .inject_ways     (inject_ways),
    .retired_ways    (retired_ways),
    .install_match   (install_match),
    .t1_valid        (t1_valid),
    .t1_kill         (t1_kill),
    .t1_lookup       (t1_lookup),
    .t1_install      (t1_install),
    .t1_scrub        (t1_scrub),
    .t1_sweep        (t1_sweep),
    .t1_write        (t1_write),
    .t1_error        (t1_error),
    .t1_entry        (t1_entry),
    .t1_set          (t1_set),
    .t1_tag          (t1_tag),
    .t1_id           (t1_id),
    .t1_full         (t1_full),
    .t1_counted      (t1_counted),
    .t1_scrubbed     (t1_scrubbed),
    .t1_fill_id      (t1_fill_id),
    .t1_owner        (t1_owner),
    .t1_hard         (t1_hard),
    .t1_found_error  (t1_found_error),
    .t1_found_uncorrectable (t1_found_uncorrectable),
    .t1_avoid        (t1_avoid),
    .t1_same_set     (t1_same_set),
    .t1_row_from_t2  (t1_row_from_t2),
    .t1_row_from_hold (t1_row_from_hold),
    .t1_row_from_macro (t1_row_from_macro),
    .t1_row_from_scrub (t1_row_from_scrub),
    .t1_same_word    (t1_same_word),
    .t1_same_word2   (t1_same_word2),
    .t1_inject_ways  (t1_inject_ways),
    .t1_retired      (t1_retired),
    .t1_read_block   (t1_read_block),
    .t1_near_block   (t1_near_block),
    .t1_copy_pending (t1_copy_pending),
    .t1_wake         (t1_wake)
  );

  // tag rows and state words
  llc_tag_array u_array (
    .clk              (clk),
    .scan_en          (scan_en),
    .row_read         (t0_array_read),
    .read_set         (t0_set),
    .row_write        (t2_row_write),
    .write_set        (t2_set),
    .write_row        (t2_row),
    .read_row         (macro_row),
    .state_read       (t0_array_read),
    .state_read_word  (t0_set[7:1]),
    .state_data       (state_data),
    .state_write      (t2_state_write),
    .state_write_word (t2_set[7:1]),
    .state_write_data (t2_forward_word),
    .state_write_mask (t2_state_mask)
  );

  // the operation just ahead sits in t2 and supplies its row, retirements and writes
  assign retired = t1_retired | (t2_retire & {16{t1_same_set}});
  assign read_block = t1_read_block | (t2_write_ways & {16{t1_same_set}});
  assign near_block = t1_near_block | (t1_same_set & t2_near_write);
  assign copy_pending = t1_copy_pending | (t1_same_set & t2_near_copy);

  llc_tag_compare u_compare (
    .macro_row          (macro_row),
    .t2_row             (t2_row),
    .hold_row           (hold_row),
    .row_from_t2        (t1_row_from_t2),
    .row_from_hold      (t1_row_from_hold),
    .row_from_macro     (t1_row_from_macro),
    .inject_ways        (t1_inject_ways),
    .inject_bits        (inject_bits),
    .tag                (t1_tag),
    .retired            (retired),
    .invalidate         (t1_found_uncorrectable),
    .row                (row),
    .valid              (valid_ways),
    .match              (match),
    .error              (error_ways),
    .syndromes          (syndromes),
    .scrubbed_row       (scrubbed_row)
  );

  // dirty bits are written from t2, so the operation just behind takes them from there
  llc_tag_dirty u_dirty (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_set     (t1_set),
    .read_row     (dirty_array_row),
    .write_enable (t2_dirty_write),
    .write_set    (t2_set),
    .write_row    (t2_dirty_row)
  );

  assign dirty_row = (t1_same_set & t2_dirty_write) ? t2_dirty_row : dirty_array_row;

  llc_tag_decide u_decide (
    .valid              (t1_valid),
    .kill               (t1_kill),
    .lookup             (t1_lookup),
    .install            (t1_install),
    .scrub              (t1_scrub),
    .sweep              (t1_sweep),
    .write              (t1_write),
    .error              (t1_error),
    .full               (t1_full),
    .counted            (t1_counted),
    .hard               (t1_hard),
    .set_low            (t1_set[0]),
    .tag                (t1_tag),
    .cot_on             (copy_on_touch),
    .row                (row),
    .scrubbed_row       (scrubbed_row),
    .valid_ways         (valid_ways),
    .match              (match),
    .error_ways         (error_ways),
    .found_error        (t1_found_error),
    .found_uncorrectable (t1_found_uncorrectable),
    .retired            (retired),
    .avoid              (t1_avoid | (hold_uncorrectable & {16{t1_row_from_scrub}})),
    .retire_full        (retire_full),
    .state_data         (state_data),
    .forward_word       (t2_forward_word),
    .use_forward        (t1_same_word & t2_forward),
    .forward2_word      (forward2_word),
    .use_forward2       (t1_same_word2 & forward2),
    .dirty_row          (dirty_row),
    .read_block         (read_block),
    .near_block         (near_block),
    .copy_pending       (copy_pending),
    .hit                (hit),
    .tag_error          (tag_error),
    .squash             (squash),
    .commit             (commit),
    .replay             (replay),
    .state_write        (state_write),
    .state_halves       (state_halves),
    .forward            (forward),
    .forward_next       (forward_next),
    .dirty_write        (dirty_write),
    .dirty_next         (dirty_next),
    .row_write          (row_write),
    .row_next           (row_next),
    .read_ways          (read_ways),
    .write_ways         (write_ways),
    .merge              (merge),
    .near_read          (near_read),
    .near_write         (near_write),
    .near_source        (near_source),
    .near_merge         (near_merge),
    .write_source       (write_source),
    .respond            (respond),
    .response_source    (response_source),
    .writeback          (writeback),
    .writeback_source   (writeback_source),
    .victim_tag         (victim_tag),
    .fill               (fill),
    .fill_drop          (fill_drop),
    .miss               (miss),
    .count              (count),
    .count_near         (count_near),
    .events             (events),
    .tag_errors         (tag_errors),
    .report_ways        (report_ways),
    .retire_way         (retire_way)
  );

  // t2 and the command
  llc_tag_command u_command (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .present          (t1_valid),
    .commit           (commit),
    .tag_error        (tag_error),
    .replay           (replay),
    .hit              (hit),
    .write            (t1_write),
    .error            (t1_error),
    .wake             (t1_wake),
    .set              (t1_set),
    .tag              (t1_tag),
    .id               (t1_id),
    .fill_id          (t1_fill_id),
    .entry            (t1_entry),
    .install          (t1_install),
    .scrub            (t1_scrub),
    .owner            (t1_owner),
    .read_ways        (read_ways),
    .write_ways       (write_ways),
    .merge            (merge),
    .near_read        (near_read),
    .near_write       (near_write),
    .near_source      (near_source),
    .near_merge       (near_merge),
    .write_source     (write_source),
    .respond          (respond),
    .response_source  (response_source),
    .writeback        (writeback),
    .writeback_source (writeback_source),
    .victim_tag       (victim_tag),
    .fill             (fill),
    .fill_drop        (fill_drop),
    .miss             (miss),
    .count            (count),
    .count_near       (count_near),
    .events           (events),
    .tag_errors       (tag_errors),
    .report_ways      (report_ways),
    .retire_way       (retire_way),
    .row_load         (t1_valid & ~t1_kill & (t1_install | t1_scrub | t1_sweep)),
    .row_write        (row_write),
    .row_next         (row_next),
    .state_write      (state_write),
    .state_halves     (state_halves),
    .forward          (forward),
    .forward_next     (forward_next),
    .dirty_write      (dirty_write),
    .dirty_next       (dirty_next),
    .t2_present       (t2_present),
    .t2_valid         (t2_valid),
    .t2_tag_error     (t2_tag_error),
    .t2_hit           (t2_hit),
    .t2_write         (t2_write),
    .t2_error         (t2_error),
    .t2_entry         (t2_entry),
    .t2_install       (t2_install),
    .t2_wake          (t2_wake),
    .t2_state_write   (t2_state_write),
    .t2_state_mask    (t2_state_mask),
    .t2_set           (t2_set),
    .t2_row_write     (t2_row_write),
    .t2_row           (t2_row),
    .t2_forward       (t2_forward),
    .t2_forward_word  (t2_forward_word),
    .forward2         (forward2),
    .forward2_word    (forward2_word),
    .t2_dirty_write   (t2_dirty_write),
    .t2_dirty_row     (t2_dirty_row),
    .t2_write_ways    (t2_write_ways),
    .t2_near_write    (t2_near_write),
    .t2_near_copy     (t2_near_copy),
    .t2_retire        (t2_retire),
    .t2_scrub         (t2_scrub),
    .t2_owner         (t2_owner),
    .t2_source        (t2_source),
    .record2_set      (record2_set),
    .record2_ways     (record2_ways),
    .record2_near     (record2_near),
    .record2_copy     (record2_copy),
    .record3_set      (record3_set),
    .record3_ways     (record3_ways),
    .record3_near     (record3_near),
    .record3_copy     (record3_copy),
    .data_select      (data_select),
    .c_valid          (c_valid),
    .c_set            (c_set),
    .q_rd             (q_rd),
    .q_rd_way         (q_rd_way),
    .q_wr             (q_wr),
    .q_wr_way         (q_wr_way),
    .q_merge          (q_merge),
    .c_near_rd        (c_near_rd),
    .c_near_wr        (c_near_wr),
    .c_near_src       (c_near_src),
    .c_near_merge     (c_near_merge),
    .c_wsrc           (c_wsrc),
    .c_rsp            (c_rsp),
    .c_rsp_id         (c_rsp_id),
    .c_rsp_src        (c_rsp_src),
    .c_wb             (c_wb),
    .c_wb_src         (c_wb_src),
    .c_wb_addr        (c_wb_addr),
    .c_fill           (c_fill),
    .c_fill_drop      (c_fill_drop),
    .c_fill_id        (c_fill_id),
    .c_miss           (c_miss),
    .c_miss_addr      (c_miss_addr),
    .c_count          (c_count),
    .c_count_near     (c_count_near),
    .c_ev             (c_ev),
    .c_tag_err        (c_tag_err),
    .c_err_way        (c_err_way)
  );

  llc_tag_hold u_hold (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .t2_valid     (t2_valid),
    .t2_scrub     (t2_scrub),
    .t2_row_write (t2_row_write),
    .t2_set       (t2_set),
    .t2_row       (t2_row),
    .t2_owner     (t2_owner),
    .t2_source    (t2_source),
    .t1_scrub     (t1_valid & ~t1_kill & t1_scrub),
    .t1_found_uncorrectable (t1_found_uncorrectable),
    .hold_valid   (hold_valid),
    .hold_set     (hold_set),
    .hold_row     (hold_row),
    .hold_uncorrectable (hold_uncorrectable)
  );

endmodule
