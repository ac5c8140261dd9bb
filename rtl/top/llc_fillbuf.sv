module llc_fillbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         miss_valid,
  input  logic [45:0]  miss_addr,

  output logic         mrd_valid,
  input  logic         mrd_ready,
  output logic [45:0]  mrd_addr,
  output logic [4:0]   mrd_id,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [4:0]   fill_id,
  input  logic         fill_last,
  input  logic [255:0] fill_data,
  input  logic [3:0]   fill_poison,

  output logic [45:0]  chk_addr,
  input  logic         chk_hit,

  output logic         inst_valid,
  output logic [45:0]  inst_addr,
  output logic [4:0]   inst_fid,
  input  logic         inst_ready,

  input  logic         ins_fill,
  input  logic         ins_drop,
  input  logic [4:0]   ins_fid,

  output logic [511:0] fl_data,
  output logic [7:0]   fl_poison
);

  localparam int ENTRIES = 32;
  localparam int LINES = 3;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_WAIT = 3'd1;
  localparam logic [2:0] ENTRY_SENT = 3'd2;
  localparam logic [2:0] ENTRY_BEAT0 = 3'd3;
  localparam logic [2:0] ENTRY_FULL = 3'd4;
  localparam logic [2:0] ENTRY_INST = 3'd5;
  localparam logic [2:0] ENTRY_DONE = 3'd6;

  localparam logic [2:0] LINE_FREE = 3'd0;
  localparam logic [2:0] LINE_HALF = 3'd1;
  localparam logic [2:0] LINE_FULL = 3'd2;
  localparam logic [2:0] LINE_ISSUED = 3'd3;
  localparam logic [2:0] LINE_CLOSE = 3'd4;

  logic [2:0]          entry_state [ENTRIES];
  logic [45:0]         entry_addr [ENTRIES];
  logic [7:0]          entry_poison [ENTRIES];
  logic [ENTRIES-1:0]  entry_live;
  logic [ENTRIES-1:0]  entry_match;
  logic [ENTRIES-1:0]  entry_free;

  logic                miss1_valid;
  logic [45:0]         miss1_addr;
  logic                miss1_hit;
  logic                miss2_valid;
  logic [45:0]         miss2_addr;
  logic                miss2_hit;
  logic                alloc;

  logic [ENTRIES-1:0]  free_request;
  logic [ENTRIES-1:0]  alloc_entry;
  logic                free_any_next;
  logic [4:0]          free_id_next;
  logic                free_any;
  logic [4:0]          free_id;

  logic                send_push;
  logic [4:0]          send_push_id;
  logic [4:0]          send_head;
  logic                send_nonempty;

  logic                read_for_inst;
  logic [4:0]          read_id;
  logic [45:0]         read_addr;

  logic                check_valid;
  logic                check_seen;
  logic [4:0]          check_id;
  logic [45:0]         check_addr;
  logic                out_space;
  logic                check_go;
  logic                check_rotate;
  logic                check_load;
  logic                mrd_take;

  logic                fill_take;
  logic                beat_valid;
  logic [4:0]          beat_id;
  logic                beat_last;
  logic [3:0]          beat_poison;
  logic [255:0]        beat_data;
  logic                beat_clk;

  logic [2:0]          line_state [LINES];
  logic [4:0]          line_owner [LINES];
  logic [511:0]        line_data [LINES];
  logic [LINES-1:0]    line_free;
  logic [LINES-1:0]    line_half;
  logic [LINES-1:0]    line_own;
  logic [LINES-1:0]    line_close;
  logic [LINES-1:0]    line_bypass;
  logic [LINES-1:0]    line_schedule;
  logic [LINES-1:0]    line_issue;
  logic [LINES-1:0]    line_end;
  logic [LINES-1:0]    load_low;
  logic [LINES-1:0]    load_high;
  logic                free_line_any;
  logic [LINES-1:0]    free_line;
  logic                own_any;

  logic                read_busy;
  logic                bypass;
  logic                beat_to_line;
  logic                beat_to_ram;
  logic                schedule;
  logic                complete_push;
  logic [4:0]          complete_head;
  logic                complete_nonempty;

  logic                read1_valid;
  logic [4:0]          read1_id;
  logic [LINES-1:0]    read1_line;
  logic                read2_valid;
  logic [4:0]          read2_id;
  logic [LINES-1:0]    read2_line;
  logic                read3_valid;
  logic [4:0]          read3_id;
  logic [LINES-1:0]    read3_line;
  logic                read4_valid;
  logic [LINES-1:0]    read4_line;

  logic                ram_ce;
  logic                ram_we;
  logic [5:0]          ram_addr;
  logic [255:0]        ram_rdata;
  logic [255:0]        line_source;

  logic                install_push;
  logic [LINES-1:0]    install_push_line;
  logic [LINES-1:0]    install_head;
  logic                install_nonempty;
  logic [4:0]          head_owner;
  logic [LINES-1:0]    inst_line;
  logic                inst_take;

  logic                install6_valid;
  logic                install6_fill;
  logic [4:0]          install6_fid;
  logic                install7_valid;
  logic                install7_fill;
  logic [4:0]          install7_fid;
  logic [LINES-1:0]    install7_line;
  logic                install8_valid;
  logic [4:0]          install8_fid;
  logic [LINES-1:0]    install8_line;
  logic [LINES-1:0]    fl_line;
  logic [4:0]          fl_fid;

  // miss compare against live entries and the miss allocating now
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_live[i] = entry_state[i] != ENTRY_FREE && entry_state[i] != ENTRY_DONE;
      entry_match[i] = entry_live[i] && entry_addr[i] == miss1_addr;
    end
  end

  assign alloc = miss2_valid && !miss2_hit;
  assign miss1_hit = (|entry_match) || (alloc && miss2_addr == miss1_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss1_valid <= 1'b0;
      miss2_valid <= 1'b0;
    end else begin
      miss1_valid <= miss_valid;
      miss2_valid <= miss1_valid;
    end
  end

  always_ff @(posedge clk) begin
    miss1_addr <= miss_addr;
    miss2_addr <= miss1_addr;
    miss2_hit <= miss1_hit;
  end

  // next free entry, excluding the one taken this cycle
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_free[i] = entry_state[i] == ENTRY_FREE;
      alloc_entry[i] = alloc && free_id == i[4:0];
      free_request[i] = entry_free[i] && !alloc_entry[i];
    end
  end

  llc_fillbuf_pick u_free_pick (
    .request (free_request),
    .any     (free_any_next),
    .index   (free_id_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_any <= 1'b0;
      free_id <= 5'd0;
    end else begin
      free_any <= free_any_next;
      free_id <= free_id_next;
    end
  end

  // entry addresses
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        addr_clk;
    logic [45:0] addr_q;

    llc_icg u_addr_icg (
      .clk     (clk),
      .en      (alloc_entry[e]),
      .scan_en (scan_en),
      .gclk    (addr_clk)
    );

    always_ff @(posedge addr_clk) begin
      addr_q <= miss2_addr;
    end

    assign entry_addr[e] = addr_q;
  end

  // memory read order
  assign send_push = alloc || check_rotate;
  assign send_push_id = alloc ? free_id : check_id;

  llc_fillbuf_queue #(
    .WIDTH (5),
    .PTR_W (5)
  ) u_send_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (send_push),
    .push_data (send_push_id),
    .pop       (check_load),
    .head      (send_head),
    .nonempty  (send_nonempty)
  );

  // shared address read, install request first
  assign read_for_inst = install_nonempty && !inst_valid;
  assign read_id = read_for_inst ? head_owner : send_head;
  assign read_addr = entry_addr[read_id];

  // writeback check stage
  // the writeback buffer registers its match, so chk_hit belongs to the line held here once it
  // has been presented for a full cycle. A line still in the writeback buffer goes back to the
  // tail of the queue and younger reads pass it. It waits in place when an allocation takes the
  // queue's write port.
  assign out_space = !mrd_valid || mrd_ready;
  assign check_go = check_valid && check_seen && !chk_hit && out_space;
  assign check_rotate = check_valid && check_seen && chk_hit && !alloc;
  assign check_load = (!check_valid || check_go || check_rotate) && send_nonempty && !read_for_inst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_seen <= 1'b0;
    end else if (check_load) begin
      check_valid <= 1'b1;
      check_seen <= 1'b0;
    end else if (check_go || check_rotate) begin
      check_valid <= 1'b0;
      check_seen <= 1'b0;
    end else begin
      check_seen <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_load) begin
      check_id <= send_head;
      check_addr <= read_addr;
    end
  end

  assign chk_addr = check_addr;

  // memory read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrd_valid <= 1'b0;
    end else if (check_go) begin
      mrd_valid <= 1'b1;
    end else if (mrd_ready) begin
      mrd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_go) begin
      mrd_addr <= check_addr;
      mrd_id <= check_id;
    end
  end

  assign mrd_take = mrd_valid && mrd_ready;

  // fill beat register
  assign fill_take = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= fill_id;
    beat_last <= fill_last;
    beat_poison <= fill_poison;
  end

  llc_icg u_beat_icg (
    .clk     (clk),
    .en      (fill_take),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= fill_data;
  end

  // line register status, one-hot selects
  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      line_free[k] = line_state[k] == LINE_FREE;
      line_half[k] = line_state[k] == LINE_HALF;
      line_own[k] = line_half[k] && line_owner[k] == beat_id;
      line_close[k] = line_state[k] == LINE_ISSUED && line_owner[k] == install6_fid;
    end
  end

  assign free_line_any = |line_free;
  assign free_line = line_free & ~(line_free - 1'b1);

  assign own_any = |line_own;

  // beat routing and macro read scheduling
  // a beat 0 takes a free line register only while no completed line waits in the macro and
  // no macro read is under way, so the line register input never needs both sources at once.
  assign read_busy = read1_valid || read2_valid || read3_valid || read4_valid;
  assign bypass = beat_valid && !beat_last && free_line_any && !complete_nonempty && !read_busy;
  assign beat_to_line = beat_valid && own_any;
  assign beat_to_ram = beat_valid && !own_any && !bypass;
  assign schedule = complete_nonempty && free_line_any && !(|line_half) && !read1_valid;
  assign complete_push = beat_to_ram && beat_last;

  llc_fillbuf_queue #(
    .WIDTH (5),
    .PTR_W (5)
  ) u_complete_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (complete_push),
    .push_data (beat_id),
    .pop       (schedule),
    .head      (complete_head),
    .nonempty  (complete_nonempty)
  );

  // macro read of a completed line, rows in cycles 2 and 3 after scheduling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
      read4_valid <= 1'b0;
    end else begin
      read1_valid <= schedule;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
      read4_valid <= read3_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_id <= complete_head;
    read1_line <= free_line;
    read2_id <= read1_id;
    read2_line <= read1_line;
    read3_id <= read2_id;
    read3_line <= read2_line;
    read4_line <= read3_line;
  end

  // fill_ready drops one cycle ahead of each macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= !schedule && !read1_valid;
    end
  end

  // line macro
  assign ram_ce = beat_to_ram || read2_valid || read3_valid;
  assign ram_we = beat_to_ram;

  always_comb begin
    if (beat_to_ram) begin
      ram_addr = {beat_id, beat_last};
    end else if (read2_valid) begin
      ram_addr = {read2_id, 1'b0};
    end else begin
      ram_addr = {read3_id, 1'b1};
    end
  end

  llc_ram_64x256 u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (beat_data),
    .rdata   (ram_rdata)
  );

  assign line_source = (read3_valid || read4_valid) ? ram_rdata : beat_data;

  // line registers
  always_comb begin
    for (int k = 0; k < LINES; k++) begin
      line_bypass[k] = bypass && free_line[k];
      line_schedule[k] = schedule && free_line[k];
      line_issue[k] = inst_take && inst_line[k];
      line_end[k] = install8_valid && install8_line[k];
      load_low[k] = line_bypass[k] || (read3_valid && read3_line[k]);
      load_high[k] = (beat_to_line && line_own[k]) || (read4_valid && read4_line[k]);
    end
  end

  for (genvar k = 0; k < LINES; k++) begin : g_line
    logic         low_clk;
    logic         high_clk;
    logic [255:0] low_q;
    logic [255:0] high_q;

    llc_icg u_low_icg (
      .clk     (clk),
      .en      (load_low[k]),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    llc_icg u_high_icg (
      .clk     (clk),
      .en      (load_high[k]),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= line_source;
    end

    always_ff @(posedge high_clk) begin
      high_q <= line_source;
    end

    assign line_data[k] = {high_q, low_q};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_state[k] <= LINE_FREE;
      end else if (line_bypass[k]) begin
        line_state[k] <= LINE_HALF;
      end else if (line_schedule[k]) begin
        line_state[k] <= LINE_FULL;
      end else if (beat_to_line && line_own[k]) begin
        line_state[k] <= LINE_FULL;
      end else if (line_issue[k]) begin
        line_state[k] <= LINE_ISSUED;
      end else if (install6_valid && line_close[k]) begin
        line_state[k] <= LINE_CLOSE;
      end else if (line_end[k]) begin
        line_state[k] <= LINE_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (line_bypass[k]) begin
        line_owner[k] <= beat_id;
      end else if (line_schedule[k]) begin
        line_owner[k] <= complete_head;
      end
    end
  end

  // install requests in the order lines were staged
  // a line read from the macro is requested as soon as its read is scheduled. Its rows are in
  // the line register four cycles later, well before the earliest commit can select it.
  assign install_push = schedule || beat_to_line;
  assign install_push_line = schedule ? free_line : line_own;

  llc_fillbuf_queue #(
    .WIDTH (LINES),
    .PTR_W (2)
  ) u_install_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (install_push),
    .push_data (install_push_line),
    .pop       (read_for_inst),
    .head      (install_head),
    .nonempty  (install_nonempty)
  );

  assign inst_take = inst_valid && inst_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inst_valid <= 1'b0;
    end else if (read_for_inst) begin
      inst_valid <= 1'b1;
    end else if (inst_ready) begin
      inst_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_for_inst) begin
      inst_line <= install_head;
      inst_fid <= head_owner;
      inst_addr <= read_addr;
    end
  end

  // install commit or drop, cycles 6 to 8
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install6_valid <= 1'b0;
      install7_valid <= 1'b0;
      install8_valid <= 1'b0;
    end else begin
      install6_valid <= ins_fill || ins_drop;
      install7_valid <= install6_valid;
      install8_valid <= install7_valid;
    end
  end

  always_ff @(posedge clk) begin
    install6_fill <= ins_fill;
    install6_fid <= ins_fid;
    install7_fill <= install6_fill;
    install7_fid <= install6_fid;
    install7_line <= line_close;
    install8_fid <= install7_fid;
    install8_line <= install7_line;
  end

  // installed line select
  // the select follows an install into its cycle 7 and is kept there through cycle 8, even when
  // a later commit is already in cycle 6.
  always_comb begin
    if (install7_valid && install7_fill) begin
      fl_fid = install7_fid;
    end else begin
      fl_fid = install6_fid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_line <= '0;
    end else if (install7_valid && install7_fill) begin
      fl_line <= install7_line;
    end else if (install6_valid && install6_fill) begin
      fl_line <= line_close;
    end
  end

  always_ff @(posedge clk) begin
    if ((install7_valid && install7_fill) || (install6_valid && install6_fill)) begin
      fl_poison <= entry_poison[fl_fid];
    end
  end

  // line register selects
  always_comb begin
    head_owner = 5'd0;
    fl_data = '0;
    for (int k = 0; k < LINES; k++) begin
      head_owner = head_owner | (install_head[k] ? line_owner[k] : 5'd0);
      fl_data = fl_data | (fl_line[k] ? line_data[k] : 512'd0);
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!rst_n) begin
        entry_state[i] <= ENTRY_FREE;
      end else if (alloc_entry[i]) begin
        entry_state[i] <= ENTRY_WAIT;
      end else if (mrd_take && mrd_id == i[4:0]) begin
        entry_state[i] <= ENTRY_SENT;
      end else if (beat_valid && beat_id == i[4:0] && !beat_last) begin
        entry_state[i] <= ENTRY_BEAT0;
      end else if (beat_valid && beat_id == i[4:0] && own_any) begin
        entry_state[i] <= ENTRY_INST;
      end else if (beat_valid && beat_id == i[4:0]) begin
        entry_state[i] <= ENTRY_FULL;
      end else if (schedule && complete_head == i[4:0]) begin
        entry_state[i] <= ENTRY_INST;
      end else if (install6_valid && install6_fid == i[4:0]) begin
        entry_state[i] <= ENTRY_DONE;
      end else if (install8_valid && install8_fid == i[4:0]) begin
        entry_state[i] <= ENTRY_FREE;
      end
    end
  end

  // word poison
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (beat_valid && beat_id == i[4:0] && beat_last) begin
        entry_poison[i][7:4] <= beat_poison;
      end else if (beat_valid && beat_id == i[4:0]) begin
        entry_poison[i][3:0] <= beat_poison;
      end
    end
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
      assert (!alloc || free_any);
      assert (!beat_valid || entry_state[beat_id] != ENTRY_FREE);
      assert (!beat_valid || entry_state[beat_id] == (beat_last ? ENTRY_BEAT0 : ENTRY_SENT));
      assert (!beat_valid || !(read2_valid || read3_valid));
      assert (!(beat_to_line && !beat_last));
      assert (!install6_valid || (|line_close));
      assert (!install6_valid || entry_state[install6_fid] == ENTRY_INST);
      assert (!install6_valid || (line_close & (line_close - 1'b1)) == '0);
      for (int k = 0; k < LINES; k++) begin
        assert (!(inst_take && inst_line[k]) || line_state[k] == LINE_FULL);
      end
    end
  end
`endif

endmodule
