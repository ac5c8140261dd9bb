module llc_wbbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         alloc,
  input  logic [45:0]  alloc_addr,

  input  logic         vic_valid,
  input  logic [511:0] vic_data,
  input  logic [7:0]   vic_poison,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [45:0]  wb_addr,
  output logic         wb_last,
  output logic [255:0] wb_data,
  output logic [3:0]   wb_poison,

  input  logic [45:0]  chk_addr,
  output logic         chk_hit,

  output logic         wb_avail
);

  localparam int ENTRIES = 32;

  logic                new_valid;
  logic [45:0]         new_addr;

  logic [ENTRIES-1:0]  entry_valid;
  logic [45:0]         entry_addr [ENTRIES];
  logic [7:0]          entry_poison [ENTRIES];
  logic [ENTRIES-1:0]  entry_new;
  logic [ENTRIES-1:0]  entry_hit;

  logic [5:0]          alloc_ptr;
  logic [5:0]          victim_ptr;
  logic [5:0]          fetch_ptr;
  logic                fetch_beat;
  logic [4:0]          head_ptr;
  logic [4:0]          head_next;
  logic [4:0]          head_after;
  logic [5:0]          used;
  logic [45:0]         next_addr;

  logic                victim_held;
  logic                victim_fresh;
  logic [4:0]          victim_id;
  logic [1:0]          victim_fetched;
  logic [1:0]          victim_written;
  logic [1:0]          victim_taken;
  logic [1:0]          victim_spilled;
  logic [1:0]          victim_open;
  logic [511:0]        victim_data;
  logic [7:0]          victim_poison;
  logic                victim_clk;
  logic [255:0]        victim_beat;

  logic                pending;
  logic                arrived;
  logic                from_victim;
  logic                credit;
  logic                spill;
  logic                spill_row;
  logic                take_victim;
  logic                take_ram;
  logic [7:0]          fetch_poison_line;

  logic                ram_ce;
  logic [5:0]          ram_addr;
  logic [255:0]        ram_wdata;
  logic [255:0]        ram_rdata;

  logic                read_valid;
  logic                read_last;
  logic [3:0]          read_poison;

  logic                push;
  logic [255:0]        push_data;
  logic [3:0]          push_poison;
  logic                push_last;
  logic                pop;
  logic                retire;
  logic [1:0]          slot_count;
  logic [1:0]          slot_count_next;
  logic                load_out;
  logic                load_spare;
  (* keep *) logic [5:0] used_on_hold;
  (* keep *) logic [5:0] used_on_retire;
  (* keep *) logic       avail_on_hold;
  (* keep *) logic       avail_on_retire;
  (* keep *) logic [1:0] slots_on_hold;
  (* keep *) logic [1:0] slots_on_pop;
  (* keep *) logic       load_out_on_hold;
  (* keep *) logic       load_out_on_pop;
  (* keep *) logic       load_spare_on_hold;
  (* keep *) logic       load_spare_on_pop;
  logic                out_from_spare;
  logic                out_clk;
  logic                spare_clk;
  logic [255:0]        spare_data;
  logic [3:0]          spare_poison;
  logic                spare_last;

  logic                new_at_head;
  logic                new_at_next;
  logic                new_at_after;
  (* keep *) logic [45:0] head_on_hold;
  (* keep *) logic [45:0] next_on_hold;
  (* keep *) logic [45:0] next_on_retire;

  // allocation stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    new_addr <= alloc_addr;
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_new[i] = new_valid && alloc_ptr[4:0] == i[4:0];
    end
  end

  // entry addresses
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        addr_clk;
    logic [45:0] addr_q;

    llc_icg u_addr_icg (
      .clk     (clk),
      .en      (entry_new[e]),
      .scan_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= new_addr;
    end

    assign entry_addr[e] = addr_q;
  end

  // address match, registered
  // an entry matches from the cycle after its allocation until its last beat is accepted, and
  // chk_hit gives that match one cycle later.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_hit[i] = entry_valid[i] && entry_addr[i] == chk_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_hit <= 1'b0;
    end else begin
      chk_hit <= (|entry_hit) || (new_valid && new_addr == chk_addr);
    end
  end

  // entry valid and ring pointers
  assign pop = wb_valid && wb_ready;
  assign retire = pop && wb_last;
  assign head_next = head_ptr + 5'd1;
  assign head_after = head_ptr + 5'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_new[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (retire && head_ptr == i[4:0]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= 6'd0;
      victim_ptr <= 6'd0;
      head_ptr <= 5'd0;
      used <= 6'd0;
    end else begin
      if (new_valid) begin
        alloc_ptr <= alloc_ptr + 6'd1;
      end
      if (vic_valid) begin
        victim_ptr <= victim_ptr + 6'd1;
      end
      if (retire) begin
        head_ptr <= head_next;
      end
      used <= retire ? used_on_retire : used_on_hold;
    end
  end

  // Both entry counts and both free-entry flags come from registers alone and
  // are kept as wires, so that wb_ready only selects between them.
  assign used_on_hold = used + {5'd0, alloc};
  assign used_on_retire = used + {5'd0, alloc} - 6'd1;
  assign avail_on_hold = alloc ? (used <= 6'd21) : (used <= 6'd22);
  assign avail_on_retire = alloc ? (used <= 6'd22) : (used <= 6'd23);

  // free entries, counting the allocation in this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_avail <= 1'b0;
    end else begin
      wb_avail <= retire ? avail_on_retire : avail_on_hold;
    end
  end

  // victim line register
  llc_icg u_victim_icg (
    .clk     (clk),
    .en      (vic_valid),
    .scan_en (scan_en),
    .gclk    (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_data <= vic_data;
  end

  always_ff @(posedge clk) begin
    if (vic_valid) begin
      victim_id <= victim_ptr[4:0];
      victim_poison <= vic_poison;
    end
  end

  // poison kept per entry for beats read back from the macro
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (victim_fresh && victim_id == i[4:0]) begin
        entry_poison[i] <= victim_poison;
      end
    end
  end

  // a held victim is written to the macro only once another victim is on its way. Allocations
  // come at least two cycles apart because the tag holds one install at a time, so both rows
  // are in the macro before the next victim lands, five cycles after its allocation.
  assign victim_taken = {take_victim && fetch_beat, take_victim && !fetch_beat};
  assign victim_open = ~(victim_fetched | victim_written);
  assign pending = alloc_ptr != victim_ptr || new_valid;
  assign spill = victim_held && pending && (|victim_open);
  assign spill_row = !victim_open[0];
  assign victim_spilled = {spill && spill_row, spill && !spill_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_held <= 1'b0;
      victim_fresh <= 1'b0;
      victim_fetched <= 2'b00;
      victim_written <= 2'b00;
    end else if (vic_valid) begin
      victim_held <= 1'b1;
      victim_fresh <= 1'b1;
      victim_fetched <= 2'b00;
      victim_written <= 2'b00;
    end else begin
      if (take_victim && fetch_beat) begin
        victim_held <= 1'b0;
      end
      victim_fresh <= 1'b0;
      victim_fetched <= victim_fetched | victim_taken;
      victim_written <= victim_written | victim_spilled;
    end
  end

  // beat fetch in allocation order, from the victim register or the macro
  // a victim-register beat waits while a macro read is returning, so that one beat at most
  // enters the output slots in a cycle.
  assign arrived = fetch_ptr != victim_ptr;
  assign from_victim = victim_held && victim_id == fetch_ptr[4:0];
  assign credit = slot_count == 2'd0 || (slot_count == 2'd1 && !read_valid);
  assign take_victim = arrived && credit && from_victim && !read_valid;
  assign take_ram = arrived && credit && !from_victim && !spill;
  assign fetch_poison_line = entry_poison[fetch_ptr[4:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr <= 6'd0;
      fetch_beat <= 1'b0;
    end else if (take_victim || take_ram) begin
      fetch_beat <= !fetch_beat;
      if (fetch_beat) begin
        fetch_ptr <= fetch_ptr + 6'd1;
      end
    end
  end

  // line macro
  assign ram_ce = spill || take_ram;
  assign ram_addr = spill ? {victim_id, spill_row} : {fetch_ptr[4:0], fetch_beat};
  assign ram_wdata = spill_row ? victim_data[511:256] : victim_data[255:0];

  llc_ram_64x256 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (spill),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take_ram;
    end
  end

  always_ff @(posedge clk) begin
    read_last <= fetch_beat;
    read_poison <= fetch_beat ? fetch_poison_line[7:4] : fetch_poison_line[3:0];
  end

  // output beat register and one spare beat
  assign victim_beat = fetch_beat ? victim_data[511:256] : victim_data[255:0];
  assign push = take_victim || read_valid;
  assign push_data = read_valid ? ram_rdata : victim_beat;
  assign push_poison = read_valid ? read_poison : (fetch_beat ? victim_poison[7:4] : victim_poison[3:0]);
  assign push_last = read_valid ? read_last : fetch_beat;
  assign out_from_spare = slot_count == 2'd2;

  // slot count and load enables for both values of pop, selected late by it
  assign slots_on_hold = slot_count + {1'b0, push};
  assign slots_on_pop = slot_count + {1'b0, push} - 2'd1;
  assign load_out_on_hold = slot_count == 2'd0 && push;
  assign load_out_on_pop = (slot_count != 2'd2 && push) || slot_count == 2'd2;
  assign load_spare_on_hold = push && slot_count == 2'd1;
  assign load_spare_on_pop = push && slot_count == 2'd2;

  assign slot_count_next = pop ? slots_on_pop : slots_on_hold;
  assign load_out = pop ? load_out_on_pop : load_out_on_hold;
  assign load_spare = pop ? load_spare_on_pop : load_spare_on_hold;

  llc_icg u_out_icg (
    .clk     (clk),
    .en      (load_out),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  llc_icg u_spare_icg (
    .clk     (clk),
    .en      (load_spare),
    .scan_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_from_spare) begin
      wb_data <= spare_data;
      wb_poison <= spare_poison;
    end else begin
      wb_data <= push_data;
      wb_poison <= push_poison;
    end
  end

  // last beat flag on the free clock with a reset, so that it is never unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_last <= 1'b0;
    end else if (load_out) begin
      wb_last <= out_from_spare ? spare_last : push_last;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= push_data;
    spare_poison <= push_poison;
    spare_last <= push_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
      wb_valid <= 1'b0;
    end else begin
      slot_count <= slot_count_next;
      wb_valid <= slot_count_next != 2'd0;
    end
  end

  // head line address and the one behind it
  // Every candidate comes from registers alone and is kept as a wire, so that wb_ready, which
  // arrives late from the memory side, only picks between two of them at the registers.
  assign new_at_head = new_valid && alloc_ptr[4:0] == head_ptr;
  assign new_at_next = new_valid && alloc_ptr[4:0] == head_next;
  assign new_at_after = new_valid && alloc_ptr[4:0] == head_after;

  assign head_on_hold = new_at_head ? new_addr : wb_addr;
  assign next_on_hold = new_at_next ? new_addr : next_addr;
  assign next_on_retire = new_at_after ? new_addr : entry_addr[head_after];

  always_ff @(posedge clk) begin
    wb_addr <= retire ? next_on_hold : head_on_hold;
    next_addr <= retire ? next_on_retire : next_on_hold;
  end

`ifndef SYNTHESIS
  // Registers may power up in any state, so the checks start once a reset has
  // reached this block.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!new_valid || !entry_valid[alloc_ptr[4:0]]);
      assert (!vic_valid || alloc_ptr != victim_ptr);
      assert (!vic_valid || !victim_held || (&(victim_fetched | victim_written | victim_taken | victim_spilled)));
      assert (!(push && slot_count == 2'd2 && !pop));
    end
  end
`endif

endmodule
