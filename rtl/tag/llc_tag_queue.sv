module llc_tag_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         rq_valid,
  input  logic [45:0]  rq_addr,
  input  logic [1:0]   rq_op,
  input  logic [11:0]  rq_id,
  input  logic [511:0] rq_data,
  input  logic [63:0]  rq_be,
  output logic         rq_ready,
  input  logic         issue,
  output logic         ready_any,
  output logic [15:0]  select,
  output logic [45:0]  select_addr,
  output logic [1:0]   select_op,
  output logic [11:0]  select_id,
  output logic         select_full,
  output logic         select_counted,
  output logic         select_scrubbed,
  input  logic [45:0]  install_addr,
  output logic [15:0]  install_match,
  input  logic [15:0]  update_entry,
  input  logic         update_commit,
  input  logic         update_hit,
  input  logic         update_write,
  input  logic         update_error,
  input  logic         update_tag_error,
  input  logic [15:0]  release_line,
  input  logic         wake,
  input  logic [15:0]  wake_entries,
  input  logic [15:0]  killed_entry,
  output logic         woken_ready,
  input  logic [15:0]  data_select,
  output logic [511:0] qd_data,
  output logic [63:0]  qd_be
);

  logic [15:0]        valid;
  logic [15:0]        stored;
  logic [15:0]        slot;
  logic               arrived;
  logic [15:0]        draining;
  logic [15:0]        issued;
  logic [15:0]        waiting;
  logic [15:0]        woken;
  logic [15:0]        counted;
  logic [15:0]        scrubbed;
  logic [15:0]        fresh;
  logic [15:0][15:0]  blocked;
  logic [15:0][15:0]  ahead;
  logic [45:0]        entry_addr [16];
  logic [1:0]         entry_op [16];
  logic [11:0]        entry_id [16];
  logic [15:0]        entry_full;
  logic [15:0]        full;
  logic [511:0]       entry_data [16];
  logic [63:0]        entry_be [16];
  logic [15:0]        free_first;
  logic [4:0]         free_count;
  logic [4:0]         free_needed;
  logic               ready_copy;
  logic               ready_last;
  logic [45:0]        arrival_addr;
  logic [63:0]        arrival_be;
  logic               arrival_full;
  logic [15:0]        same_line;
  logic [15:0]        ready_older;
  logic [15:0]        select_older;
  logic               older_ready;
  logic               fresh_ready;
  logic [15:0]        source;
  logic [15:0]        requeue;
  logic [15:0]        done;
  logic [15:0]        drain_start;
  logic [15:0]        wait_start;
  logic [15:0]        leave;
  logic [511:0]       data_next;
  logic [63:0]        be_next;
  logic               data_clk;

  // a request is written to the lowest free entry as it arrives and marked there from registers a
  // cycle later, so that rq_valid drives one flip-flop. a free entry takes whatever stands on the
  // request port, which nothing reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end
    else begin
      arrived <= rq_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot <= free_first;
  end

  assign fresh = slot & {16{arrived}};
  assign valid = stored | fresh;

  // allocation at the lowest free entry
  always_comb begin
    free_first = '0;
    for (int entry = 15; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        free_first = '0;
        free_first[entry] = 1'b1;
      end
    end
  end

  // ready is promised two cycles ahead, for the request in flight and the one accepted now. the
  // request in flight is assumed whenever ready was high the cycle before, so that no port input
  // reaches the flag, and one entry too many is held back after a cycle without a request. an
  // equal register counts the promises, so rq_ready drives its pin alone
  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < 16; entry++) begin
      free_count = free_count + 5'(~valid[entry]);
    end
  end

  assign free_needed = 5'd1 + 5'(ready_last) + 5'(ready_copy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_ready <= 1'b0;
      ready_copy <= 1'b0;
      ready_last <= 1'b0;
    end
    else begin
      rq_ready <= accept & (free_count >= free_needed);
      ready_copy <= accept & (free_count >= free_needed);
      ready_last <= ready_copy;
    end
  end

  // entry storage
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic         entry_clk;
    logic [45:0]  addr;
    logic [1:0]   op;
    logic [11:0]  id;
    logic [511:0] data;
    logic [63:0]  be;

    llc_icg u_gate (
      .clk     (clk),
      .en      (free_first[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr <= rq_addr;
      op <= rq_op;
      id <= rq_id;
      data <= rq_data;
      be <= rq_be;
    end

    assign entry_addr[entry] = addr;
    assign entry_op[entry] = op;
    assign entry_id[entry] = id;
    assign entry_full[entry] = fresh[entry] ? arrival_full : full[entry];
    assign entry_data[entry] = data;
    assign entry_be[entry] = be;
  end

  // hazard match of the newest entry against the older ones to its line
  always_ff @(posedge clk) begin
    arrival_addr <= rq_addr;
  end

  // the full-line flag is reduced from the enables a cycle after arrival and stored with the
  // entry at the end of that cycle. a request that issues in that cycle takes it straight to t1
  always_ff @(posedge clk) begin
    arrival_be <= rq_be;
  end

  assign arrival_full = &arrival_be;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (fresh[entry]) begin
        full[entry] <= arrival_full;
      end
    end
  end

  // an entry is stored from the cycle after it is fresh, so stored alone leaves out the newest
  for (genvar entry = 0; entry < 16; entry++) begin : g_match
    assign same_line[entry] = stored[entry] & ~draining[entry] & (entry_addr[entry] == arrival_addr);
    assign install_match[entry] = valid[entry] & (entry_addr[entry] == install_addr);
    assign ready_older[entry] = stored[entry] & ~draining[entry] & ~issued[entry] & ~waiting[entry] & ~|blocked[entry];
    assign select_older[entry] = ready_older[entry] & ~|(ready_older & ahead[entry]);
  end

  // the newest entry issues the cycle after it arrives when nothing older is ready, and the
  // compare only gates the issue, so the address that goes to the macros comes from registers
  assign older_ready = |ready_older;
  assign fresh_ready = |fresh & ~|same_line;
  assign source = older_ready ? select_older : fresh;
  assign select = source & {16{older_ready | fresh_ready}};
  assign ready_any = older_ready | fresh_ready;

  // fields of the oldest ready entry
  always_comb begin
    select_addr = '0;
    select_op = '0;
    select_id = '0;
    select_full = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      select_addr = select_addr | (entry_addr[entry] & {46{source[entry]}});
      select_op = select_op | (entry_op[entry] & {2{source[entry]}});
      select_id = select_id | (entry_id[entry] & {12{source[entry]}});
      select_full = select_full | (entry_full[entry] & source[entry]);
    end
  end

  assign select_counted = |(counted & source);
  assign select_scrubbed = |(scrubbed & source);

  // outcome of the entry's operation, applied from t2
  assign requeue = update_entry & {16{~update_commit}};
  assign done = update_entry & {16{update_commit & (update_error | (update_hit & ~update_write))}};
  assign drain_start = update_entry & {16{update_commit & ~update_error & update_hit & update_write}};
  assign wait_start = update_entry & {16{update_commit & ~update_error & ~update_hit}};

  // a line is released in t1, and again when its entry leaves in t2, because a request that
  // arrives in between still finds the entry queued
  assign leave = release_line | done | drain_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      draining <= '0;
      issued <= '0;
      waiting <= '0;
      woken <= '0;
      counted <= '0;
      scrubbed <= '0;
      blocked <= '0;
      ahead <= '0;
    end
    else begin
      for (int entry = 0; entry < 16; entry++) begin
        blocked[entry] <= (fresh[entry] ? same_line : blocked[entry]) & ~leave;

        // a free entry keeps its state clear and its age row loaded, so arrival sets only valid
        if (free_first[entry]) begin
          ahead[entry] <= valid;
        end
        else begin
          ahead[entry] <= ahead[entry] & ~free_first;
        end
        if (fresh[entry]) begin
          stored[entry] <= 1'b1;
        end
        else if (done[entry] || data_select[entry]) begin
          stored[entry] <= 1'b0;
        end

        if (!valid[entry]) begin
          draining[entry] <= 1'b0;
          issued[entry] <= 1'b0;
          waiting[entry] <= 1'b0;
          woken[entry] <= 1'b0;
          counted[entry] <= 1'b0;
          scrubbed[entry] <= 1'b0;
        end
        else begin
          if (drain_start[entry]) begin
            draining[entry] <= 1'b1;
          end
          else if (data_select[entry]) begin
            draining[entry] <= 1'b0;
          end
          if (issue && select[entry]) begin
            issued[entry] <= 1'b1;
          end
          else if (requeue[entry] || wait_start[entry]) begin
            issued[entry] <= 1'b0;
          end
          if (wait_start[entry]) begin
            waiting[entry] <= 1'b1;
          end
          else if (wake && wake_entries[entry]) begin
            waiting[entry] <= 1'b0;
          end
          if (wake && wake_entries[entry] && waiting[entry]) begin
            woken[entry] <= 1'b1;
          end
          else if (update_entry[entry] && update_commit) begin
            woken[entry] <= 1'b0;
          end
          if (update_entry[entry] && update_commit && !update_error) begin
            counted[entry] <= 1'b1;
          end
          if (update_entry[entry] && update_tag_error) begin
            scrubbed[entry] <= 1'b1;
          end
          else if (update_entry[entry] && update_commit) begin
            scrubbed[entry] <= 1'b0;
          end
        end
      end
    end
  end

  // a woken entry has issued before, so it is never fresh or blocked and is ready whenever it is
  // not issued. it also counts while killed in t1 or returning from t2, because an install issued
  // then would choose its victim ahead of the replay
  assign woken_ready = |(woken & (~issued | killed_entry | requeue));

  // write data of the operation three cycles after its command, entry freed at the same edge
  always_comb begin
    data_next = '0;
    be_next = '0;
    for (int entry = 0; entry < 16; entry++) begin
      data_next = data_next | (entry_data[entry] & {512{data_select[entry]}});
      be_next = be_next | (entry_be[entry] & {64{data_select[entry]}});
    end
  end

  llc_icg u_data_gate (
    .clk     (clk),
    .en      (|data_select),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    qd_data <= data_next;
    qd_be <= be_next;
  end

endmodule
