module llc_mem_fabric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mrd_valid,
  output logic         mrd_ready,
  input  logic [45:0]  mrd_addr,
  input  logic [4:0]   mrd_id,
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [4:0]   fill_id,
  output logic         fill_last,
  output logic [255:0] fill_data,
  output logic [3:0]   fill_poison,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [45:0]  wb_addr,
  input  logic         wb_last,
  input  logic [255:0] wb_data,
  input  logic [3:0]   wb_poison
);

  import llc_ref_pkg::*;
  import llc_bank_env_pkg::*;

  // knobs set by the tests
  int mrd_ready_percent = 100;
  int wb_ready_percent = 100;
  int fill_delay_min = 6;
  int fill_delay_max = 6;
  int fill_gap_percent = 0;
  bit hold_fills = 0;
  bit hold_line[bit [45:0]];
  bit hold_writebacks = 0;

  llc_random rng;
  bit trace = $test$plusargs("trace");

  // memory reads waiting for their fill
  bit [45:0] read_line[$];
  int read_id[$];
  longint read_due[$];
  bit [511:0] read_data[$];
  bit [7:0] read_poison[$];
  bit id_open[32];
  longint last_read[bit [45:0]];

  // fill in progress
  int fill_index = -1;
  int fill_beat;

  // writeback in progress
  bit wb_first_taken;
  bit [45:0] wb_first_addr;
  bit [255:0] wb_first_data;
  bit [3:0] wb_first_poison;

  // port history for protocol checks
  bit mrd_stalled;
  bit [45:0] mrd_stalled_addr;
  bit [4:0] mrd_stalled_id;
  bit wb_stalled;
  bit [45:0] wb_stalled_addr;
  bit wb_stalled_last;
  bit [255:0] wb_stalled_data;
  bit [3:0] wb_stalled_poison;

  // logs read by the tests
  bit [45:0] mrd_log[$];
  longint mrd_log_cycle[$];
  bit [45:0] wb_log[$];
  longint wb_log_cycle[$];
  int mrd_lines[bit [45:0]];
  int wb_lines[bit [45:0]];

  initial begin
    mrd_ready = 0;
    wb_ready = 0;
    fill_valid = 0;
    fill_id = '0;
    fill_last = 0;
    fill_data = '0;
    fill_poison = '0;
    wb_first_taken = 0;
    mrd_stalled = 0;
    wb_stalled = 0;
    foreach (id_open[i]) id_open[i] = 0;
  end

  function automatic int mrd_count(bit [45:0] line);
    return mrd_lines.exists(line) ? mrd_lines[line] : 0;
  endfunction

  function automatic int wb_count(bit [45:0] line);
    return wb_lines.exists(line) ? wb_lines[line] : 0;
  endfunction

  function automatic longint wb_cycle(bit [45:0] line);
    for (int i = wb_log.size() - 1; i >= 0; i--) if (wb_log[i] == line) return wb_log_cycle[i];
    return -1;
  endfunction

  function automatic longint mrd_cycle(bit [45:0] line);
    for (int i = mrd_log.size() - 1; i >= 0; i--) if (mrd_log[i] == line) return mrd_log_cycle[i];
    return -1;
  endfunction

  function automatic bit idle();
    return read_line.size() == 0 && !wb_first_taken && wb_valid !== 1'b1 && mrd_valid !== 1'b1;
  endfunction

  function automatic bit line_in_writeback(bit [45:0] line);
    return (wb_first_taken && wb_first_addr == line) || (wb_valid === 1'b1 && wb_addr == line);
  endfunction

  function automatic int pick_fill();
    int ready[$];
    foreach (read_due[i]) if (read_due[i] <= cycle && !hold_line.exists(read_line[i])) ready.push_back(i);
    if (ready.size() == 0) return -1;
    return ready[rng.below(ready.size())];
  endfunction

  // drive at the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      mrd_ready = 0;
      wb_ready = 0;
      fill_valid = 0;
      fill_id = '0;
      fill_last = 0;
      fill_data = '0;
      fill_poison = '0;
    end else begin
      mrd_ready = rng.chance(mrd_ready_percent);
      wb_ready = !hold_writebacks && rng.chance(wb_ready_percent);

      if (fill_index < 0 && !hold_fills && !(fill_gap_percent > 0 && rng.chance(fill_gap_percent))) begin
        fill_index = pick_fill();
        fill_beat = 0;
      end
      fill_valid = fill_index >= 0;
      if (fill_index >= 0) begin
        fill_id = 5'(read_id[fill_index]);
        fill_last = fill_beat == 1;
        fill_data = read_data[fill_index][256*fill_beat +: 256];
        fill_poison = read_poison[fill_index][4*fill_beat +: 4];
      end else begin
        fill_id = '0;
        fill_last = 0;
        fill_data = '0;
        fill_poison = '0;
      end
    end
  end

  // sample at the rising edge
  always @(posedge clk) begin
    if (!rst_n) begin
      read_line.delete();
      read_id.delete();
      read_due.delete();
      read_data.delete();
      read_poison.delete();
      foreach (id_open[i]) id_open[i] = 0;
      last_read.delete();
      fill_index = -1;
      fill_beat = 0;
      wb_first_taken = 0;
      mrd_stalled = 0;
      wb_stalled = 0;
    end else begin

      // memory reads
      if (mrd_stalled && (mrd_valid !== 1'b1 || mrd_addr != mrd_stalled_addr || mrd_id != mrd_stalled_id))
        fail($sformatf("mrd dropped or changed before mrd_ready (line %h id %0d)", mrd_stalled_addr, mrd_stalled_id));
      mrd_stalled = 0;
      if (mrd_valid === 1'b1 && mrd_ready) begin
        bit [511:0] data;
        bit [7:0] poison;
        if (id_open[mrd_id]) fail($sformatf("mrd id %0d reused before its fill", mrd_id));
        foreach (read_line[i])
          if (read_line[i] == mrd_addr) fail($sformatf("second memory read of line %h before its fill", mrd_addr));
        if (line_in_writeback(mrd_addr)) fail($sformatf("memory read of line %h while its writeback is pending", mrd_addr));

        // a request that waited for the last read of this line must have been served by it
        if (last_read.exists(mrd_addr) && reference.open_since(mrd_addr, last_read[mrd_addr]) > 0)
          fail($sformatf("line %h read from memory again while a request accepted before its read in cycle %0d is open",
                         mrd_addr, last_read[mrd_addr]));
        last_read[mrd_addr] = cycle;
        reference.memory_read(mrd_addr, data, poison);
        reference.fetched(mrd_addr, cycle);
        read_line.push_back(mrd_addr);
        read_id.push_back(int'(mrd_id));
        read_due.push_back(cycle + rng.range(fill_delay_min, fill_delay_max));
        read_data.push_back(data);
        read_poison.push_back(poison);
        id_open[mrd_id] = 1;
        if (trace) $display("%0d: memory read id %0d line %h", cycle, mrd_id, mrd_addr);
        mrd_log.push_back(mrd_addr);
        mrd_lines[mrd_addr] = mrd_count(mrd_addr) + 1;
        mrd_log_cycle.push_back(cycle);
      end else if (mrd_valid === 1'b1) begin
        mrd_stalled = 1;
        mrd_stalled_addr = mrd_addr;
        mrd_stalled_id = mrd_id;
      end

      // fills
      if (fill_valid && fill_ready === 1'b1) begin
        if (fill_beat == 0) begin
          fill_beat = 1;
        end else begin
          id_open[read_id[fill_index]] = 0;
          read_line.delete(fill_index);
          read_id.delete(fill_index);
          read_due.delete(fill_index);
          read_data.delete(fill_index);
          read_poison.delete(fill_index);
          fill_index = -1;
          if (trace) $display("%0d: fill id %0d done", cycle, fill_id);
        end
      end

      // writebacks
      if (wb_stalled && (wb_valid !== 1'b1 || wb_addr != wb_stalled_addr || wb_last != wb_stalled_last ||
                         wb_data != wb_stalled_data || wb_poison != wb_stalled_poison))
        fail($sformatf("writeback beat of line %h dropped or changed before wb_ready", wb_stalled_addr));
      wb_stalled = 0;
      if (wb_valid === 1'b1 && wb_ready) begin
        if (!wb_last) begin
          if (wb_first_taken) fail($sformatf("writeback of line %h has no last beat", wb_first_addr));
          wb_first_taken = 1;
          wb_first_addr = wb_addr;
          wb_first_data = wb_data;
          wb_first_poison = wb_poison;
        end else if (!wb_first_taken) begin
          fail($sformatf("writeback of line %h starts with its last beat", wb_addr));
        end else begin
          string text;
          if (wb_addr != wb_first_addr)
            fail($sformatf("writeback beats name lines %h and %h", wb_first_addr, wb_addr));
          text = reference.writeback(wb_first_addr, {wb_data, wb_first_data}, {wb_poison, wb_first_poison});
          if (text != "") fail(text);
          wb_first_taken = 0;
          if (trace) $display("%0d: writeback line %h poison %b", cycle, wb_first_addr, {wb_poison, wb_first_poison});
          wb_log.push_back(wb_first_addr);
          wb_lines[wb_first_addr] = wb_count(wb_first_addr) + 1;
          wb_log_cycle.push_back(cycle);
        end
      end else if (wb_valid === 1'b1) begin
        wb_stalled = 1;
        wb_stalled_addr = wb_addr;
        wb_stalled_last = wb_last;
        wb_stalled_data = wb_data;
        wb_stalled_poison = wb_poison;
      end
    end
  end

endmodule
