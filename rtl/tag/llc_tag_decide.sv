module llc_tag_decide (
  input  logic         valid,
  input  logic         kill,
  input  logic         lookup,
  input  logic         install,
  input  logic         scrub,
  input  logic         sweep,
  input  logic         write,
  input  logic         error,
  input  logic         full,
  input  logic         counted,
  input  logic         hard,
  input  logic         set_low,
  input  logic [37:0]  tag,
  input  logic         cot_on,
  input  logic [735:0] row,
  input  logic [735:0] scrubbed_row,
  input  logic [15:0]  valid_ways,
  input  logic [15:0]  match,
  input  logic [15:0]  error_ways,
  input  logic [15:0]  found_error,
  input  logic [15:0]  found_uncorrectable,
  input  logic [15:0]  retired,
  input  logic [15:0]  avoid,
  input  logic         retire_full,
  input  logic [63:0]  state_data,
  input  logic [63:0]  forward_word,
  input  logic         use_forward,
  input  logic [63:0]  forward2_word,
  input  logic         use_forward2,
  input  logic [15:0]  dirty_row,
  input  logic [15:0]  read_block,
  input  logic         near_block,
  input  logic         copy_pending,
  output logic         hit,
  output logic         tag_error,
  output logic         squash,
  output logic         commit,
  output logic         replay,
  output logic         state_write,
  output logic [1:0]   state_halves,
  output logic         forward,
  output logic [63:0]  forward_next,
  output logic         dirty_write,
  output logic [15:0]  dirty_next,
  output logic         row_write,
  output logic [735:0] row_next,
  output logic [15:0]  read_ways,
  output logic [15:0]  write_ways,
  output logic         merge,
  output logic         near_read,
  output logic         near_write,
  output logic         near_source,
  output logic         near_merge,
  output logic [1:0]   write_source,
  output logic         respond,
  output logic [1:0]   response_source,
  output logic         writeback,
  output logic         writeback_source,
  output logic [37:0]  victim_tag,
  output logic         fill,
  output logic         fill_drop,
  output logic         miss,
  output logic         count,
  output logic         count_near,
  output logic [6:0]   events,
  output logic [2:0]   tag_errors,
  output logic [15:0]  report_ways,
  output logic [15:0]  retire_way
);

  import llc_ecc_pkg::*;

  logic        live;
  logic        lookup_live;
  logic [63:0] view;
  logic [20:0] half;
  logic [14:0] plru;
  logic        near_valid;
  logic        near_dirty;
  logic [3:0]  near_home;
  logic [15:0] near_ways;
  logic        near_hit;
  logic        home_blocked;
  logic        read_hit;
  logic        write_hit;
  logic        serve_near;
  logic        serve_home;
  logic        read_squash;
  logic        copy_wanted;
  logic        copy_skip;
  logic        copy;
  logic        copy_writeback;
  logic        write_near;
  logic        write_home;
  logic        write_squash;
  logic        place;
  logic        present;
  logic [15:0] free_ways;
  logic [15:0] free_first;
  logic [15:0] plru_victim;
  logic [15:0] victim;
  logic        victim_valid;
  logic        victim_near;
  logic        victim_dirty;
  logic        writeback_near;
  logic        writeback_home;
  logic        install_squash;
  logic [15:0] touch;
  logic [14:0] plru_next;
  logic [15:0] recent;
  logic [3:0]  hit_index;
  logic        near_valid_next;
  logic        near_dirty_next;
  logic [3:0]  near_home_next;
  logic        near_clear;
  logic [31:0] half_next;
  logic [45:0] new_entry;
  logic [735:0] install_row;
  logic [15:0] uncorrectable_first;

  assign live = valid & ~kill;
  assign lookup_live = live & lookup & ~error;

  // state word of the set, forwarded from the two operations ahead, which write it only in t2
  always_comb begin
    if (use_forward) begin
      view = forward_word;
    end
    else if (use_forward2) begin
      view = forward2_word;
    end
    else begin
      view = state_data;
    end
  end

  assign half = set_low ? view[52:32] : view[20:0];
  assign plru = half[14:0];
  assign near_valid = half[15];
  assign near_dirty = half[16];
  assign near_home = half[20:17];

  always_comb begin
    near_ways = '0;
    near_ways[near_home] = near_valid;
  end

  // hits
  assign hit = |match;
  assign near_hit = |(match & near_ways);
  assign home_blocked = |(match & read_block);
  assign read_hit = lookup_live & ~write & hit;
  assign write_hit = lookup_live & write & hit;
  assign miss = lookup_live & ~hit;

  // read hit: near way, or its home way for a clean copy whose near read is blocked
  assign serve_near = read_hit & near_hit & ~near_block;
  assign serve_home = read_hit & ~serve_near;
  assign read_squash = read_hit & (near_hit ? (near_block & (near_dirty | home_blocked)) : home_blocked);

  // copy on touch, skipped when the dirty near line cannot be read out
  assign copy_wanted = read_hit & ~near_hit & cot_on;
  assign copy_skip = copy_wanted & near_valid & near_dirty & near_block;
  assign copy = copy_wanted & ~copy_skip;
  assign copy_writeback = copy & near_valid & near_dirty;

  // write hit
  assign write_near = write_hit & near_hit;
  assign write_home = write_hit & ~near_hit;
  assign write_squash = (write_near & (copy_pending | (~full & near_block))) | (write_home & ~full & home_blocked);

  // install: invalid ways first, then the pseudo-lru victim, among ways neither retired nor
  // found uncorrectable by the install's own reads or by the scrub whose row it reads
  assign place = live & install & ~hit;
  assign present = live & install & hit;
  assign free_ways = ~valid_ways & ~retired & ~avoid;

  always_comb begin
    free_first = '0;
    for (int way = 15; way >= 0; way--) begin
      if (free_ways[way]) begin
        free_first = '0;
        free_first[way] = 1'b1;
      end
    end
  end

  assign victim_valid = ~|free_ways;
  assign victim = victim_valid ? plru_victim : free_first;
  assign victim_near = |(victim & near_ways);
  assign victim_dirty = |(victim & dirty_row);
  assign writeback_near = place & victim_valid & victim_near & near_dirty;
  assign writeback_home = place & victim_valid & ~(victim_near & near_dirty) & victim_dirty;

  // the home read slot is checked whether or not the victim is dirty, to keep the dirty read off the commit
  assign install_squash = (writeback_near & near_block) | (place & victim_valid & ~(victim_near & near_dirty) & |(victim & read_block));

  // commit or squash, where a tag error cancels the commit only in t2 to keep the syndromes off it
  assign tag_error = live & (lookup & ~error | install) & |error_ways;
  assign commit = live & ~(read_squash | write_squash | install_squash);
  assign squash = tag_error | (live & ~commit);
  assign replay = valid & (kill | squash);

  // pseudo-lru and near entry
  assign touch = (read_hit | write_hit) ? match : (place ? victim : 16'd0);

  llc_tag_plru u_plru (
    .plru      (plru),
    .touch     (touch),
    .allowed   (~retired & ~avoid),
    .plru_next (plru_next),
    .victim    (plru_victim),
    .recent    (recent)
  );

  always_comb begin
    hit_index = '0;
    for (int way = 0; way < 16; way++) begin
      if (match[way]) begin
        hit_index = hit_index | 4'(way);
      end
    end
  end

  assign near_clear = (place & victim_near) | (scrub & |(near_ways & found_uncorrectable));

  always_comb begin
    near_valid_next = near_valid;
    near_dirty_next = near_dirty;
    near_home_next = near_home;
    if (copy) begin
      near_valid_next = 1'b1;
      near_dirty_next = 1'b0;
      near_home_next = hit_index;
    end
    else if (write_near) begin
      near_dirty_next = 1'b1;
    end
    else if (near_clear) begin
      near_valid_next = 1'b0;
      near_dirty_next = 1'b0;
      near_home_next = 4'd0;
    end
  end

  assign half_next = sweep ? 32'd0 : {11'd0, near_home_next, near_dirty_next, near_valid_next, plru_next};
  assign state_write = read_hit | write_hit | place | scrub | sweep;
  assign state_halves = {sweep | set_low, sweep | ~set_low};

  // the whole word goes forward, because the next operation may read the other half
  assign forward = ~(lookup & error);
  assign forward_next = sweep ? 64'd0 : (set_low ? {half_next, view[31:0]} : {view[63:32], half_next});

  // dirty bits
  always_comb begin
    dirty_next = dirty_row;
    if (sweep) begin
      dirty_next = '0;
    end
    else if (write_hit) begin
      dirty_next = dirty_row | match;
    end
    else if (copy_writeback) begin
      dirty_next = dirty_row | near_ways;
    end
    else if (place) begin
      dirty_next = dirty_row & ~victim;
    end
    else if (scrub) begin
      dirty_next = dirty_row & ~found_uncorrectable;
    end
  end

  assign dirty_write = write_hit | copy_writeback | place | scrub | sweep;

  // tag row for installs, scrubs and the sweep
  assign new_entry = {ecc46_encode({1'b1, tag}), 1'b1, tag};

  for (genvar entry = 0; entry < 16; entry++) begin : g_install
    assign install_row[46 * entry +: 46] = victim[entry] ? new_entry : row[46 * entry +: 46];
  end

  always_comb begin
    if (sweep) begin
      row_next = '0;
    end
    else if (scrub) begin
      row_next = scrubbed_row;
    end
    else begin
      row_next = install_row;
    end
  end

  assign row_write = place | scrub | sweep;

  // command
  always_comb begin
    victim_tag = '0;
    for (int entry = 0; entry < 16; entry++) begin
      victim_tag = victim_tag | (row[46 * entry +: 38] & {38{victim[entry]}});
    end
  end

  assign read_ways = ((serve_home | (write_home & ~full)) ? match : 16'd0) | (writeback_home ? victim : 16'd0);
  assign write_ways = (write_home ? match : 16'd0) | (copy_writeback ? near_ways : 16'd0) | (place ? victim : 16'd0);
  assign merge = write_home & ~full;
  assign near_read = serve_near | copy_writeback | (write_near & ~full) | writeback_near;
  assign near_write = copy | write_near;
  assign near_source = write_near;
  assign near_merge = write_near & ~full;

  always_comb begin
    if (write_hit) begin
      write_source = 2'd0;
    end
    else if (place) begin
      write_source = 2'd1;
    end
    else if (copy_writeback) begin
      write_source = 2'd2;
    end
    else begin
      write_source = 2'd3;
    end
  end

  assign respond = read_hit | write_hit | (live & lookup & error);

  always_comb begin
    if (error) begin
      response_source = 2'd3;
    end
    else if (write) begin
      response_source = 2'd2;
    end
    else if (serve_near) begin
      response_source = 2'd1;
    end
    else begin
      response_source = 2'd0;
    end
  end

  assign writeback = writeback_near | writeback_home;
  assign writeback_source = writeback_near;
  assign fill = place;
  assign fill_drop = present;

  // reuse count, where a hit on the most recently used way counts as near while copy-on-touch is off
  assign count = lookup_live & ~counted;
  assign count_near = lookup_live & (near_hit | (~cot_on & |(match & recent)));

  assign events[0] = lookup_live;
  assign events[1] = serve_near | write_near;
  assign events[2] = serve_home | write_home;
  assign events[3] = miss;
  assign events[4] = copy;
  assign events[5] = copy_skip;
  assign events[6] = copy_writeback;

  // a scrub acts on what the squashed operation found, because the row has not changed since
  always_comb begin
    uncorrectable_first = '0;
    for (int way = 15; way >= 0; way--) begin
      if (found_uncorrectable[way]) begin
        uncorrectable_first = '0;
        uncorrectable_first[way] = 1'b1;
      end
    end
  end

  assign tag_errors = scrub ? {hard, |found_uncorrectable, |(found_error & ~found_uncorrectable)} : 3'd0;
  assign report_ways = scrub ? found_error : 16'd0;
  assign retire_way = (scrub & ~retire_full) ? uncorrectable_first : 16'd0;

endmodule
