package llc_bank_env_pkg;

  import llc_ref_pkg::*;

  class llc_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h5851_F42D_4C95_7F2D;
      if (state == 0) state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int n);
      bit [63:0] x = next();
      if (n <= 1) return 0;
      return int'((x >> 20) % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] line();
      bit [511:0] d;
      for (int w = 0; w < 8; w++) d[64*w +: 64] = next();
      return d;
    endfunction
  endclass

  // placement model for single requests
  class llc_outcome;
    bit opcode_error;
    bit miss;
    bit near_hit;
    bit writeback;
    bit [45:0] writeback_line;
  endclass

  class llc_shadow;
    bit valid[256][16];
    bit retired[256][16];
    bit stuck[256][16];
    bit dirty[256][16];
    bit [37:0] tag[256][16];
    bit [15:1] tree[256];
    bit near_valid[256];
    bit near_dirty[256];
    int near_home[256];

    int counter;
    int threshold;
    bit cot_register;
    bit cot_known;
    bit cot_override;
    bit cot_force;

    int ev_lookup;
    int ev_near_hit;
    int ev_home_hit;
    int ev_miss;
    int ev_copy;
    int ev_copy_skip;
    int ev_near_wb;

    // next copy meets a taken slot
    bit skip_copy;
    int ev_fill;
    int ev_wb;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < 256; s++) begin
        for (int w = 0; w < 16; w++) begin
          valid[s][w] = 0;
          retired[s][w] = 0;
          stuck[s][w] = 0;
          dirty[s][w] = 0;
          tag[s][w] = '0;
        end
        tree[s] = '0;
        near_valid[s] = 0;
        near_dirty[s] = 0;
        near_home[s] = 0;
      end
      counter = 0;
      threshold = 0;
      cot_register = 1;
      cot_known = 1;
      clear_events();
    endfunction

    function void clear_events();
      ev_lookup = 0;
      ev_near_hit = 0;
      ev_home_hit = 0;
      ev_miss = 0;
      ev_copy = 0;
      ev_copy_skip = 0;
      ev_near_wb = 0;
      ev_fill = 0;
      ev_wb = 0;
    endfunction

    function bit cot();
      return cot_override ? cot_force : cot_register;
    endfunction

    function int find(bit [45:0] line);
      int s = line[7:0];
      for (int w = 0; w < 16; w++)
        if (valid[s][w] && !retired[s][w] && tag[s][w] == line[45:8]) return w;
      return -1;
    endfunction

    function bit has_near(bit [45:0] line);
      int w = find(line);
      return w >= 0 && near_valid[line[7:0]] && near_home[line[7:0]] == w;
    endfunction

    function bit [45:0] line_at(int set, int way);
      return {tag[set][way], 8'(set)};
    endfunction

    // tree nodes 1 to 15, a node bit of 1 points the victim to its upper half
    function void touch(int set, int way);
      int node = 1;
      for (int level = 3; level >= 0; level--) begin
        bit upper = (way >> level) & 1;
        tree[set][node] = ~upper;
        node = 2 * node + int'(upper);
      end
    endfunction

    // a node whose marked half holds only retired ways sends the walk to the other half
    function int plru_victim(int set);
      int node = 1;
      int low = 0;
      for (int size = 8; size >= 1; size /= 2) begin
        bit upper = tree[set][node];
        bit usable = 0;
        for (int w = low + (upper ? size : 0); w < low + (upper ? 2 * size : size); w++)
          usable |= !retired[set][w] && !stuck[set][w];
        if (!usable) upper = !upper;
        node = 2 * node + int'(upper);
        if (upper) low += size;
      end
      return low;
    endfunction

    function int mru(int set);
      int node = 1;
      for (int level = 0; level < 4; level++) node = 2 * node + (tree[set][node] ? 0 : 1);
      return node - 16;
    endfunction

    function void count(bit near_hit);
      counter = near_hit ? counter + 2 : counter - 1;
      if (counter > 15) counter = 15;
      if (counter < -15) counter = -15;
      if (counter != threshold) cot_known = 1;
      if (counter < threshold) cot_register = 0;
      if (counter > threshold) cot_register = 1;
    endfunction

    function int victim(int set);
      for (int w = 0; w < 16; w++)
        if (!valid[set][w] && !retired[set][w] && !stuck[set][w]) return w;
      return plru_victim(set);
    endfunction

    function void serve(llc_outcome o, int set, int way, bit write);
      bit copy_on = cot();
      ev_lookup++;
      if (near_valid[set] && near_home[set] == way) begin
        o.near_hit = 1;
        ev_near_hit++;
        if (write) begin
          near_dirty[set] = 1;
          dirty[set][way] = 1;
        end
      end else begin
        o.near_hit = 0;
        ev_home_hit++;
        if (write) begin
          dirty[set][way] = 1;
        end else if (copy_on && skip_copy) begin
          skip_copy = 0;
          ev_copy_skip++;
        end else if (copy_on) begin
          ev_copy++;
          if (near_valid[set] && near_dirty[set]) begin
            ev_near_wb++;
            dirty[set][near_home[set]] = 1;
          end
          near_valid[set] = 1;
          near_dirty[set] = 0;
          near_home[set] = way;
        end
      end
      touch(set, way);
    endfunction

    function void install(llc_outcome o, bit [45:0] line);
      int set = line[7:0];
      int v = victim(set);
      if (valid[set][v]) begin
        if (dirty[set][v] || (near_valid[set] && near_home[set] == v && near_dirty[set])) begin
          o.writeback = 1;
          o.writeback_line = line_at(set, v);
          ev_wb++;
        end
      end
      if (near_valid[set] && near_home[set] == v) near_valid[set] = 0;
      valid[set][v] = 1;
      tag[set][v] = line[45:8];
      dirty[set][v] = 0;
      touch(set, v);
      ev_fill++;
    endfunction

    function llc_outcome access(bit [45:0] line, bit [1:0] op);
      llc_outcome o = new();
      int set = line[7:0];
      int w;
      if (op[1]) begin
        o.opcode_error = 1;
        return o;
      end
      w = find(line);
      if (w >= 0) begin
        bit near_entry = near_valid[set] && near_home[set] == w;
        bit near_count = near_entry || (!cot() && w == mru(set));
        serve(o, set, w, op == OP_WRITE);
        count(near_count);
      end else begin
        o.miss = 1;
        ev_lookup++;
        ev_miss++;
        count(0);
        install(o, line);
        w = find(line);
        serve(o, set, w, op == OP_WRITE);
      end
      return o;
    endfunction

    // uncorrectable entry scrubbed
    function void retire(int set, int way);
      lose(set, way);
      retired[set][way] = 1;
    endfunction

    // uncorrectable entry scrubbed with the retire table full
    function void lose(int set, int way);
      valid[set][way] = 0;
      if (near_valid[set] && near_home[set] == way) near_valid[set] = 0;
    endfunction

    // An entry that reads uncorrectable at every read and cannot be retired is found again by each install's
    // own read, so installs pass it over while the flips last.
    function void stick(int set, int way, bit on);
      if (on) lose(set, way);
      stuck[set][way] = on;
    endfunction
  endclass

  llc_ref reference;
  llc_shadow shadow;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

endpackage
