module llc_tag_issue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        inst_valid,
  input  logic [45:0] inst_addr,
  input  logic [4:0]  inst_fid,
  output logic        inst_ready,
  input  logic        wb_avail,
  input  logic        row_busy,
  input  logic        replay_hold,
  input  logic        queue_ready,
  input  logic        woken_ready,
  input  logic [15:0] queue_select,
  input  logic [45:0] queue_addr,
  input  logic [1:0]  queue_op,
  input  logic [11:0] queue_id,
  input  logic        queue_full,
  input  logic        queue_counted,
  input  logic        queue_scrubbed,
  output logic        lookup_issue,
  output logic [45:0] install_addr,
  input  logic        install_update,
  input  logic        install_commit,
  input  logic        install_tag_error,
  input  logic        scrub_capture,
  input  logic        scrub_request,
  input  logic [7:0]  scrub_request_set,
  input  logic [16:0] scrub_request_owner,
  input  logic        scrub_request_hard,
  input  logic [111:0] scrub_request_syndromes,
  output logic        t0_valid,
  output logic        t0_lookup,
  output logic        t0_install,
  output logic        t0_scrub,
  output logic        t0_sweep,
  output logic        t0_write,
  output logic        t0_error,
  output logic [15:0] t0_entry,
  output logic [7:0]  t0_set,
  output logic [37:0] t0_tag,
  output logic [11:0] t0_id,
  output logic        t0_full,
  output logic        t0_counted,
  output logic        t0_scrubbed,
  output logic [4:0]  t0_fill_id,
  output logic [16:0] t0_owner,
  output logic        t0_hard,
  output logic [15:0] t0_found_error,
  output logic [15:0] t0_found_uncorrectable,
  output logic [15:0] t0_avoid,
  output logic        t0_array_read,
  output logic        sweep_busy
);

  logic        wb_avail_q;
  logic        sweeping;
  logic        sweep_tail;
  logic [7:0]  sweep_set;
  logic        slot_valid;
  logic        slot_issued;
  logic        slot_scrubbed;
  logic [15:0] slot_avoid;
  logic [4:0]  slot_fid;
  logic        take;
  logic        slot_valid_next;
  logic        scrub_pending;
  logic [7:0]  scrub_set;
  logic [16:0] scrub_owner;
  logic        scrub_hard;
  logic [111:0] scrub_syndromes;
  logic        scrub_go;
  logic        install_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_avail_q <= 1'b0;
    end
    else begin
      wb_avail_q <= wb_avail;
    end
  end

  // reset sweep, one set per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_tail <= 1'b1;
      sweep_set <= '0;
      sweep_busy <= 1'b1;
    end
    else begin
      if (sweeping) begin
        sweep_set <= sweep_set + 8'd1;
      end
      if (sweeping && sweep_set == 8'hff) begin
        sweeping <= 1'b0;
      end
      sweep_tail <= sweeping;
      sweep_busy <= sweeping | sweep_tail;
    end
  end

  // install slot
  assign take = inst_valid & inst_ready;
  assign slot_valid_next = take | (slot_valid & ~(install_update & install_commit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_issued <= 1'b0;
      slot_scrubbed <= 1'b0;
      slot_avoid <= '0;
      inst_ready <= 1'b0;
    end
    else begin
      slot_valid <= slot_valid_next;
      inst_ready <= ~sweep_busy & ~slot_valid_next;
      if (take) begin
        slot_issued <= 1'b0;
      end
      else if (install_go) begin
        slot_issued <= 1'b1;
      end
      else if (install_update && !install_commit) begin
        slot_issued <= 1'b0;
      end
      if (take) begin
        slot_scrubbed <= 1'b0;
      end
      else if (install_update && install_tag_error) begin
        slot_scrubbed <= 1'b1;
      end
      // An uncorrectable way that the full retire table could not take is only invalidated,
      // so the install's replay must not choose it again, or the woken request reads it
      // through the same fault and misses without end.
      if (take) begin
        slot_avoid <= '0;
      end
      else if (scrub_go && scrub_owner[16]) begin
        slot_avoid <= slot_avoid | t0_found_uncorrectable;
      end
    end
  end

  // the fields load whenever the slot is empty, which inst_ready tells from registers, so that
  // inst_valid does not gate their enables
  always_ff @(posedge clk) begin
    if (inst_ready) begin
      install_addr <= inst_addr;
      slot_fid <= inst_fid;
    end
  end

  // scrub of the set whose operation found a tag error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_pending <= 1'b0;
    end
    else if (scrub_request) begin
      scrub_pending <= 1'b1;
    end
    else if (scrub_go) begin
      scrub_pending <= 1'b0;
    end
  end

  // the findings are taken from every lookup and install in t1, so the late tag error only sets pending
  always_ff @(posedge clk) begin
    if (scrub_capture) begin
      scrub_set <= scrub_request_set;
      scrub_owner <= scrub_request_owner;
      scrub_hard <= scrub_request_hard;
      scrub_syndromes <= scrub_request_syndromes;
    end
  end

  // sweep first, then scrub, install and the oldest ready lookup, and no read while t2 writes the row
  assign scrub_go = ~sweeping & ~row_busy & scrub_pending;

  // an install waits while a request woken by an earlier install can issue, or it could evict
  // the woken line again before the replay, without bound
  assign install_go = ~sweeping & ~row_busy & ~scrub_pending & slot_valid & ~slot_issued & wb_avail_q & ~woken_ready;

  // no lookup issues while a killed one sits in t1, so a squashed lookup replays before younger ones
  assign lookup_issue = ~sweeping & ~row_busy & ~replay_hold & ~scrub_pending & ~install_go & queue_ready;

  assign t0_valid = sweeping | scrub_go | install_go | lookup_issue;
  assign t0_lookup = lookup_issue;
  assign t0_install = install_go;
  assign t0_scrub = scrub_go;
  assign t0_sweep = sweeping;
  assign t0_write = lookup_issue & (queue_op == 2'd1);
  assign t0_error = lookup_issue & queue_op[1];
  assign t0_entry = queue_select & {16{lookup_issue}};

  always_comb begin
    if (sweeping) begin
      t0_set = sweep_set;
    end
    else if (scrub_pending) begin
      t0_set = scrub_set;
    end
    else if (install_go) begin
      t0_set = install_addr[7:0];
    end
    else begin
      t0_set = queue_addr[7:0];
    end
  end

  assign t0_tag = install_go ? install_addr[45:8] : queue_addr[45:8];
  assign t0_id = queue_id;
  assign t0_full = queue_full;
  assign t0_counted = queue_counted;
  assign t0_scrubbed = install_go ? slot_scrubbed : queue_scrubbed;
  assign t0_fill_id = slot_fid;
  assign t0_owner = scrub_owner;
  assign t0_hard = scrub_hard;
  assign t0_avoid = install_go ? slot_avoid : 16'd0;
  assign t0_array_read = scrub_go | install_go | (lookup_issue & ~queue_op[1]);

  // the syndromes are classified a cycle after they were found, by the corrector applied to zero
  // data with the syndrome as its check bits, a word that has that same syndrome
  for (genvar entry = 0; entry < 16; entry++) begin : g_found
    logic [6:0]                  syndrome;
    // only the uncorrectable flag of this result is used
    /* verilator lint_off UNUSEDSIGNAL */
    llc_ecc_pkg::ecc46_result_t result;
    /* verilator lint_on UNUSEDSIGNAL */

    assign syndrome = scrub_syndromes[7 * entry +: 7];
    assign result = llc_ecc_pkg::ecc46_correct({syndrome, 39'd0});
    assign t0_found_error[entry] = |syndrome;
    assign t0_found_uncorrectable[entry] = result.ue;
  end

endmodule
