// fill buffer entry states, bound into llc_bank
// A macro read is never scheduled for the entry whose install commits in cycle 6 or frees it in cycle 8.
module llc_fill_check (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       scan_mode,
  input logic       fill_valid,
  input logic       fill_last,
  input logic [4:0] fill_id,
  input logic       c_fill,
  input logic       c_fill_drop,
  input logic [4:0] c_fill_id
);

  localparam logic [2:0] ENTRY_SENT = 3'd2;
  localparam logic [2:0] ENTRY_BEAT0 = 3'd3;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_WAIT = 3'd1;
  localparam logic [2:0] ENTRY_FULL = 3'd4;
  localparam logic [2:0] ENTRY_INST = 3'd5;
  localparam logic [2:0] ENTRY_DONE = 3'd6;
  localparam logic [2:0] LINE_FREE = 3'd0;
  localparam logic [2:0] LINE_HALF = 3'd1;
  localparam logic [2:0] LINE_FULL = 3'd2;
  localparam logic [2:0] LINE_ISSUED = 3'd3;
  localparam logic [2:0] LINE_CLOSE = 3'd4;

  logic [3:0] reset_cycles = 4'd0;
  logic reset_seen = 1'b0;
  logic schedule;
  logic [4:0] head;
  logic beat_legal;
  logic running;
  logic [5:0] complete_count;
  logic [5:0] send_count;
  logic [2:0] install_count;
  logic [31:0] complete_used;
  logic [31:0] send_used;
  logic [3:0] install_used;
  logic commit_any;
  logic [4:0] commit_fid;
  logic [2:0] issued_slot;
  logic [2:0] issued_commit;
  logic [2:0] issued_install;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      reset_seen <= 1'b1;
    end
  end

  // clk toggles in every step of the solver, so that two steps make one cycle
  logic stepped;
  logic clk_before;

  llc_formal_step u_step (
    .clk        (clk),
    .stepped    (stepped),
    .clk_before (clk_before)
  );

  assign schedule = u_fillbuf.schedule;
  assign head = u_fillbuf.complete_head;

  // both the fill buffer and the tag partition are out of reset
  assign running = reset_seen & u_fillbuf.rst_n & u_tag.reset_n;

  // slots in use of the fill buffer's queues
  assign complete_count = u_fillbuf.u_complete_queue.write_ptr - u_fillbuf.u_complete_queue.read_ptr;
  assign send_count = u_fillbuf.u_send_queue.write_ptr - u_fillbuf.u_send_queue.read_ptr;
  assign install_count = u_fillbuf.u_install_queue.write_ptr - u_fillbuf.u_install_queue.read_ptr;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      complete_used[slot] = {1'b0, 5'(slot) - u_fillbuf.u_complete_queue.read_ptr[4:0]} < complete_count;
      send_used[slot] = {1'b0, 5'(slot) - u_fillbuf.u_send_queue.read_ptr[4:0]} < send_count;
    end
    for (int slot = 0; slot < 4; slot++) begin
      install_used[slot] = {1'b0, 2'(slot) - u_fillbuf.u_install_queue.read_ptr[1:0]} < install_count;
    end
  end

  // the install that the tag commits in cycle 5, and the lines issued to the slot, to that commit and to
  // the install in cycle 6
  assign commit_any = c_fill | c_fill_drop;
  assign commit_fid = c_fill_id;

  always_comb begin
    for (int line = 0; line < 3; line++) begin
      issued_slot[line] = u_fillbuf.line_state[line] == LINE_ISSUED && u_fillbuf.line_owner[line] == u_tag.u_issue.slot_fid;
      issued_commit[line] = u_fillbuf.line_state[line] == LINE_ISSUED && u_fillbuf.line_owner[line] == commit_fid;
      issued_install[line] = u_fillbuf.line_state[line] == LINE_ISSUED && u_fillbuf.line_owner[line] == u_fillbuf.install6_fid;
    end
  end

  // each fill answers a read that was taken, beat 0 first
  assign beat_legal = u_fillbuf.entry_state[u_fillbuf.beat_id] == (u_fillbuf.beat_last ? ENTRY_BEAT0 : ENTRY_SENT);

  always_comb begin
    assume (!scan_en);
    assume (!scan_mode);
    if (stepped) begin
      assume (clk != clk_before);
    end
    // rst_n is held low for eight cycles, and the fabric drives no fill while it is low
    if (reset_cycles != 4'd0 && reset_cycles != 4'd8) begin
      assume (!rst_n);
    end
    if (!rst_n) begin
      assume (!fill_valid);
    end
    if (reset_seen) begin
      assume (!u_fillbuf.beat_valid || beat_legal);
`ifdef FILL
      assert (!(schedule && u_fillbuf.install6_valid && u_fillbuf.install6_fid == head));
      assert (!(schedule && u_fillbuf.install8_valid && u_fillbuf.install8_fid == head));
`endif
`ifdef FILL_LIVE
      // fails when a read is scheduled in the cycle in which another entry's install commits
      assert (!(schedule && u_fillbuf.install6_valid));
`endif
    end
`ifdef FILL
    // where each entry state is held
    if (running) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (complete_used[slot]) begin
          assert (u_fillbuf.entry_state[u_fillbuf.u_complete_queue.slot[slot]] == ENTRY_FULL);
          for (int other = slot + 1; other < 32; other++) begin
            assert (!complete_used[other] || u_fillbuf.u_complete_queue.slot[slot] != u_fillbuf.u_complete_queue.slot[other]);
          end
        end
        if (send_used[slot]) begin
          assert (u_fillbuf.entry_state[u_fillbuf.u_send_queue.slot[slot]] == ENTRY_WAIT);
          assert (!u_fillbuf.check_valid || u_fillbuf.u_send_queue.slot[slot] != u_fillbuf.check_id);
          assert (!u_fillbuf.mrd_valid || u_fillbuf.u_send_queue.slot[slot] != u_fillbuf.mrd_id);
          for (int other = slot + 1; other < 32; other++) begin
            assert (!send_used[other] || u_fillbuf.u_send_queue.slot[slot] != u_fillbuf.u_send_queue.slot[other]);
          end
        end
      end
      assert (!u_fillbuf.complete_nonempty
              || head == u_fillbuf.u_complete_queue.slot[u_fillbuf.u_complete_queue.read_ptr[4:0]]);
      assert (!u_fillbuf.send_nonempty
              || u_fillbuf.send_head == u_fillbuf.u_send_queue.slot[u_fillbuf.u_send_queue.read_ptr[4:0]]);
      assert (!u_fillbuf.check_valid || u_fillbuf.entry_state[u_fillbuf.check_id] == ENTRY_WAIT);
      assert (!u_fillbuf.mrd_valid || u_fillbuf.entry_state[u_fillbuf.mrd_id] == ENTRY_WAIT);
      assert (!(u_fillbuf.mrd_valid && u_fillbuf.check_valid) || u_fillbuf.mrd_id != u_fillbuf.check_id);
      assert (!u_fillbuf.free_any || u_fillbuf.entry_state[u_fillbuf.free_id] == ENTRY_FREE);

      // lines and their owners
      for (int line = 0; line < 3; line++) begin
        case (u_fillbuf.line_state[line])
          LINE_FREE: ;
          LINE_HALF: assert (u_fillbuf.entry_state[u_fillbuf.line_owner[line]] == ENTRY_BEAT0);
          LINE_FULL, LINE_ISSUED: assert (u_fillbuf.entry_state[u_fillbuf.line_owner[line]] == ENTRY_INST);
          LINE_CLOSE: assert (u_fillbuf.entry_state[u_fillbuf.line_owner[line]] == ENTRY_DONE);
          default: assert (1'b0);
        endcase
        for (int other = line + 1; other < 3; other++) begin
          assert (u_fillbuf.line_state[line] == LINE_FREE || u_fillbuf.line_state[other] == LINE_FREE
                  || u_fillbuf.line_owner[line] != u_fillbuf.line_owner[other]);
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (install_used[slot]) begin
          assert (u_fillbuf.u_install_queue.slot[slot] inside {3'b001, 3'b010, 3'b100});
          assert ((u_fillbuf.u_install_queue.slot[slot] & ~{u_fillbuf.line_state[2] == LINE_FULL,
                   u_fillbuf.line_state[1] == LINE_FULL, u_fillbuf.line_state[0] == LINE_FULL}) == 3'd0);
          assert (!u_fillbuf.inst_valid || (u_fillbuf.u_install_queue.slot[slot] & u_fillbuf.inst_line) == 3'd0);
          for (int other = slot + 1; other < 4; other++) begin
            assert (!install_used[other]
                    || (u_fillbuf.u_install_queue.slot[slot] & u_fillbuf.u_install_queue.slot[other]) == 3'd0);
          end
        end
      end
      assert (!u_fillbuf.install_nonempty
              || u_fillbuf.install_head == u_fillbuf.u_install_queue.slot[u_fillbuf.u_install_queue.read_ptr[1:0]]);
      if (u_fillbuf.inst_valid) begin
        assert (u_fillbuf.inst_line inside {3'b001, 3'b010, 3'b100});
        for (int line = 0; line < 3; line++) begin
          if (u_fillbuf.inst_line[line]) begin
            assert (u_fillbuf.line_state[line] == LINE_FULL);
            assert (u_fillbuf.line_owner[line] == u_fillbuf.inst_fid);
          end
        end
      end

      // the tag's install slot, its operation in t1 and t2, and the commit in cycle 5
      assert (!u_tag.u_issue.slot_valid || |issued_slot);
      assert (!(u_tag.t1_valid && u_tag.t1_install)
              || (u_tag.u_issue.slot_valid && u_tag.u_issue.slot_issued && u_tag.t1_fill_id == u_tag.u_issue.slot_fid));
      assert (!(u_tag.t2_present && u_tag.t2_install)
              || (u_tag.u_issue.slot_valid && u_tag.u_issue.slot_issued && u_tag.u_command.t2_fill_id == u_tag.u_issue.slot_fid));
      assert (!commit_any || |issued_commit);
      assert (!(commit_any && u_tag.u_issue.slot_valid) || commit_fid != u_tag.u_issue.slot_fid);
      assert (!(commit_any && u_fillbuf.install6_valid) || commit_fid != u_fillbuf.install6_fid);
      assert (!(u_tag.u_issue.slot_valid && u_fillbuf.install6_valid) || u_tag.u_issue.slot_fid != u_fillbuf.install6_fid);
      assert (!u_fillbuf.install6_valid || |issued_install);
      assert (!u_fillbuf.install6_valid || u_fillbuf.entry_state[u_fillbuf.install6_fid] == ENTRY_INST);
      assert (!u_fillbuf.install7_valid || u_fillbuf.entry_state[u_fillbuf.install7_fid] == ENTRY_DONE);
      assert (!u_fillbuf.install8_valid || u_fillbuf.entry_state[u_fillbuf.install8_fid] == ENTRY_DONE);

      // every issued or closed line is on its way through the install's stages
      for (int line = 0; line < 3; line++) begin
        if (u_fillbuf.line_state[line] == LINE_ISSUED) begin
          assert ((u_tag.u_issue.slot_valid && u_fillbuf.line_owner[line] == u_tag.u_issue.slot_fid)
                  || (commit_any && u_fillbuf.line_owner[line] == commit_fid)
                  || (u_fillbuf.install6_valid && u_fillbuf.line_owner[line] == u_fillbuf.install6_fid));
        end
        if (u_fillbuf.line_state[line] == LINE_CLOSE) begin
          assert ((u_fillbuf.install7_valid && u_fillbuf.install7_line[line])
                  || (u_fillbuf.install8_valid && u_fillbuf.install8_line[line]));
        end
        if (u_fillbuf.install7_valid && u_fillbuf.install7_line[line]) begin
          assert (u_fillbuf.line_state[line] == LINE_CLOSE && u_fillbuf.line_owner[line] == u_fillbuf.install7_fid);
        end
        if (u_fillbuf.install8_valid && u_fillbuf.install8_line[line]) begin
          assert (u_fillbuf.line_state[line] == LINE_CLOSE && u_fillbuf.line_owner[line] == u_fillbuf.install8_fid);
        end
      end
      assert (!u_fillbuf.install7_valid || u_fillbuf.install7_line inside {3'b001, 3'b010, 3'b100});
      assert (!u_fillbuf.install8_valid || u_fillbuf.install8_line inside {3'b001, 3'b010, 3'b100});
    end
`endif
    cover (reset_seen & rst_n & schedule);
  end

endmodule

bind llc_bank llc_fill_check u_fill_check (.*);
