package llc_ref_pkg;

  localparam bit [1:0] OP_READ = 2'b00;
  localparam bit [1:0] OP_WRITE = 2'b01;

  localparam bit [1:0] STATUS_OK = 2'b00;
  localparam bit [1:0] STATUS_DATA_ERROR = 2'b01;
  localparam bit [1:0] STATUS_OPCODE = 2'b10;

  class llc_line;
    bit [511:0] data;
    bit [7:0] bad;
    int flip[8];
    bit near_copy;
    bit [511:0] history_data[$];
    bit [7:0] history_bad[$];

    function new(bit [511:0] memory_data, bit [7:0] memory_poison);
      data = memory_data;
      bad = memory_poison;
      foreach (flip[w]) flip[w] = -1;
      history_data.push_back(data);
      history_bad.push_back(bad);
    endfunction

    function void record();
      history_data.push_back(data);
      history_bad.push_back(bad);
    endfunction
  endclass

  class llc_expect;
    bit [45:0] line;
    bit [1:0] op;
    bit [1:0] status;
    bit [511:0] data;
    longint accepted;
  endclass

  class llc_ref;
    llc_line lines[bit [45:0]];
    bit [511:0] memory_data[bit [45:0]];
    bit [7:0] memory_poison[bit [45:0]];
    llc_expect pending[int];

    // cycles of the last memory read of a line and of the last answered write to it
    longint read_cycle[bit [45:0]];
    longint write_cycle[bit [45:0]];

    // the quadrant merge of the frozen design starts from the raw words
    bit home_merge_raw = 1;

    function bit [511:0] initial_data(bit [45:0] line);
      bit [63:0] x;
      bit [511:0] d;
      for (int w = 0; w < 8; w++) begin
        x = {18'd0, line} * 64'h9E37_79B9_7F4A_7C15 + 64'(w) * 64'hBF58_476D_1CE4_E5B9 + 64'h1234_5678;
        x = x ^ (x >> 31);
        x = x * 64'h94D0_49BB_1331_11EB;
        x = x ^ (x >> 29);
        d[64*w +: 64] = x;
      end
      return d;
    endfunction

    function void memory_read(bit [45:0] line, output bit [511:0] data, output bit [7:0] poison);
      if (memory_data.exists(line)) begin
        data = memory_data[line];
        poison = memory_poison[line];
      end else begin
        data = initial_data(line);
        poison = 8'h00;
      end
    endfunction

    function void fetched(bit [45:0] line, longint when);
      read_cycle[line] = when;
    endfunction

    // preload memory, only for a line no request has touched yet
    function void set_memory(bit [45:0] line, bit [511:0] data, bit [7:0] poison);
      memory_data[line] = data;
      memory_poison[line] = poison;
      if (lines.exists(line)) lines.delete(line);
    endfunction

    function llc_line get(bit [45:0] line);
      bit [511:0] data;
      bit [7:0] poison;
      if (!lines.exists(line)) begin
        memory_read(line, data, poison);
        lines[line] = new(data, poison);
      end
      return lines[line];
    endfunction

    function bit busy(int id);
      return pending.exists(id);
    endfunction

    function int outstanding();
      return pending.num();
    endfunction

    // requests take effect in acceptance order
    function void accept(int id, bit [45:0] line, bit [1:0] op, bit [511:0] wdata, bit [63:0] be, longint when);
      llc_expect e = new();
      llc_line l = get(line);
      e.line = line;
      e.accepted = when;
      e.op = op;
      e.data = '0;
      e.status = STATUS_OK;
      if (op == OP_READ) begin
        e.data = l.data;
        e.status = (l.bad != 0) ? STATUS_DATA_ERROR : STATUS_OK;
      end else if (op == OP_WRITE) begin
        apply_write(l, wdata, be);
      end else begin
        e.status = STATUS_OPCODE;
      end
      pending[id] = e;
    endfunction

    function void apply_write(llc_line l, bit [511:0] wdata, bit [63:0] be);
      bit [7:0] mask;
      int b;

      // a partial home write re-encodes the whole line from its raw read
      if (home_merge_raw && !l.near_copy && be != '1) begin
        for (int w = 0; w < 8; w++) begin
          b = l.flip[w];
          if (b >= 0 && b < 64 && !be[8*w + b/8]) l.data[64*w + b] = ~l.data[64*w + b];
        end
      end
      foreach (l.flip[w]) l.flip[w] = -1;

      for (int w = 0; w < 8; w++) begin
        mask = be[8*w +: 8];
        if (mask == 8'hFF) l.bad[w] = 1'b0;
        for (int i = 0; i < 8; i++)
          if (mask[i]) l.data[64*w + 8*i +: 8] = wdata[64*w + 8*i +: 8];
      end
      l.record();
    endfunction

    function string respond(int id, bit [1:0] status, bit [511:0] data, longint when);
      llc_expect e;
      string text;
      if (!pending.exists(id)) return $sformatf("response for id %0d that is not outstanding", id);
      e = pending[id];
      pending.delete(id);
      if (e.op == OP_WRITE) write_cycle[e.line] = when;
      if (status !== e.status)
        return $sformatf("id %0d line %h op %0d: status %0d, expected %0d", id, e.line, e.op, status, e.status);
      if (data !== e.data) begin
        for (int w = 0; w < 8; w++)
          if (data[64*w +: 64] !== e.data[64*w +: 64]) begin
            text = $sformatf("id %0d line %h op %0d: word %0d is %h, expected %h", id, e.line, e.op, w,
                             data[64*w +: 64], e.data[64*w +: 64]);
            break;
          end
        return text;
      end
      return "";
    endfunction

    // requests to a line accepted before a cycle and not yet answered
    function int open_since(bit [45:0] line, longint cutoff);
      int n = 0;
      foreach (pending[id]) if (pending[id].line == line && pending[id].accepted < cutoff) n++;
      return n;
    endfunction

    // a writeback carries a version of the line no older than memory's
    function string writeback(bit [45:0] line, bit [511:0] data, bit [7:0] poison);
      llc_line l;
      int found = -1;
      if (!lines.exists(line)) return $sformatf("writeback of line %h that no request has touched", line);
      if (!write_cycle.exists(line) || (read_cycle.exists(line) && write_cycle[line] <= read_cycle[line]))
        return $sformatf("writeback of line %h, which no write has changed since its memory read", line);
      l = lines[line];
      for (int i = 0; i < l.history_data.size(); i++)
        if (l.history_data[i] == data && l.history_bad[i] == poison) begin
          found = i;
          break;
        end
      if (found < 0) begin
        if (l.data == data)
          return $sformatf("writeback of line %h: poison %b, expected %b", line, poison, l.bad);
        for (int w = 0; w < 8; w++)
          if (data[64*w +: 64] != l.data[64*w +: 64])
            return $sformatf("writeback of line %h matches no version: word %0d is %h, latest %h", line, w,
                             data[64*w +: 64], l.data[64*w +: 64]);
      end
      for (int i = 0; i < found; i++) begin
        void'(l.history_data.pop_front());
        void'(l.history_bad.pop_front());
      end
      memory_data[line] = data;
      memory_poison[line] = poison;
      return "";
    endfunction

    // two flipped bits of one stored code word (bits 64 to 71 are the check byte)
    function void inject_double(bit [45:0] line, int word, int bit0, int bit1);
      llc_line l = get(line);
      if (bit0 < 64) l.data[64*word + bit0] = ~l.data[64*word + bit0];
      if (bit1 < 64) l.data[64*word + bit1] = ~l.data[64*word + bit1];
      l.bad[word] = 1'b1;
      l.record();
    endfunction

    // a single flipped bit matters only to a later raw merge of the home copy
    function void inject_single(bit [45:0] line, int word, int bit0);
      llc_line l = get(line);
      if (!l.near_copy) l.flip[word] = bit0;
    endfunction

    function void set_near(bit [45:0] line, bit near_copy);
      llc_line l = get(line);
      l.near_copy = near_copy;
    endfunction

    // dirty data is lost and every line reads as memory holds it
    function void core_reset();
      foreach (lines[line]) begin
        llc_line l = lines[line];
        l.data = l.history_data[0];
        l.bad = l.history_bad[0];
        while (l.history_data.size() > 1) begin
          void'(l.history_data.pop_back());
          void'(l.history_bad.pop_back());
        end
        foreach (l.flip[w]) l.flip[w] = -1;
        l.near_copy = 1'b0;
      end
      pending.delete();
    endfunction
  endclass

endpackage
