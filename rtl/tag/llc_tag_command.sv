module llc_tag_command (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         present,
  input  logic         commit,
  input  logic         tag_error,
  input  logic         replay,
  input  logic         hit,
  input  logic         write,
  input  logic         error,
  input  logic [15:0]  wake,
  input  logic [7:0]   set,
  input  logic [37:0]  tag,
  input  logic [11:0]  id,
  input  logic [4:0]   fill_id,
  input  logic [15:0]  entry,
  input  logic         install,
  input  logic         scrub,
  input  logic [16:0]  owner,
  input  logic [15:0]  read_ways,
  input  logic [15:0]  write_ways,
  input  logic         merge,
  input  logic         near_read,
  input  logic         near_write,
  input  logic         near_source,
  input  logic         near_merge,
  input  logic [1:0]   write_source,
  input  logic         respond,
  input  logic [1:0]   response_source,
  input  logic         writeback,
  input  logic         writeback_source,
  input  logic [37:0]  victim_tag,
  input  logic         fill,
  input  logic         fill_drop,
  input  logic         miss,
  input  logic         count,
  input  logic         count_near,
  input  logic [6:0]   events,
  input  logic [2:0]   tag_errors,
  input  logic [15:0]  report_ways,
  input  logic [15:0]  retire_way,
  input  logic         row_load,
  input  logic         row_write,
  input  logic [735:0] row_next,
  input  logic         state_write,
  input  logic [1:0]   state_halves,
  input  logic         forward,
  input  logic [63:0]  forward_next,
  input  logic         dirty_write,
  input  logic [15:0]  dirty_next,
  output logic         t2_present,
  output logic         t2_valid,
  output logic         t2_tag_error,
  output logic         t2_hit,
  output logic         t2_write,
  output logic         t2_error,
  output logic [15:0]  t2_entry,
  output logic         t2_install,
  output logic [15:0]  t2_wake,
  output logic         t2_state_write,
  output logic [63:0]  t2_state_mask,
  output logic [7:0]   t2_set,
  output logic         t2_row_write,
  output logic [735:0] t2_row,
  output logic         t2_forward,
  output logic [63:0]  t2_forward_word,
  output logic         forward2,
  output logic [63:0]  forward2_word,
  output logic         t2_dirty_write,
  output logic [15:0]  t2_dirty_row,
  output logic [15:0]  t2_write_ways,
  output logic         t2_near_write,
  output logic         t2_near_copy,
  output logic [15:0]  t2_retire,
  output logic         t2_scrub,
  output logic [16:0]  t2_owner,
  output logic [16:0]  t2_source,
  output logic [7:0]   record2_set,
  output logic [15:0]  record2_ways,
  output logic         record2_near,
  output logic         record2_copy,
  output logic [7:0]   record3_set,
  output logic [15:0]  record3_ways,
  output logic         record3_near,
  output logic         record3_copy,
  output logic [15:0]  data_select,
  output logic         c_valid,
  output logic [7:0]   c_set,
  output logic [3:0]   q_rd,
  output logic [1:0]   q_rd_way,
  output logic [3:0]   q_wr,
  output logic [1:0]   q_wr_way,
  output logic         q_merge,
  output logic         c_near_rd,
  output logic         c_near_wr,
  output logic         c_near_src,
  output logic         c_near_merge,
  output logic [1:0]   c_wsrc,
  output logic         c_rsp,
  output logic [11:0]  c_rsp_id,
  output logic [1:0]   c_rsp_src,
  output logic         c_wb,
  output logic         c_wb_src,
  output logic [45:0]  c_wb_addr,
  output logic         c_fill,
  output logic         c_fill_drop,
  output logic [4:0]   c_fill_id,
  output logic         c_miss,
  output logic [45:0]  c_miss_addr,
  output logic         c_count,
  output logic         c_count_near,
  output logic [7:0]   c_ev,
  output logic [2:0]   c_tag_err,
  output logic [3:0]   c_err_way
);

  logic        row_clk;
  logic [37:0] t2_tag;
  logic [11:0] t2_id;
  logic [4:0]  t2_fill_id;
  logic        t2_commit;
  logic        t2_state_raw;
  logic [1:0]  t2_halves;
  logic        t2_scrub_raw;
  logic [15:0] t2_read_ways;
  logic [15:0] t2_write_raw;
  logic        t2_merge;
  logic        t2_near_read;
  logic        t2_near_write_raw;
  logic        t2_near_source;
  logic        t2_near_merge;
  logic [1:0]  t2_write_source;
  logic        t2_respond;
  logic [1:0]  t2_response_source;
  logic        t2_writeback;
  logic        t2_writeback_source;
  logic [37:0] t2_victim_tag;
  logic        t2_fill;
  logic        t2_fill_drop;
  logic        t2_miss;
  logic        t2_count;
  logic        t2_count_near;
  logic [6:0]  t2_events;
  logic        t2_replay;
  logic [2:0]  t2_tag_errors;
  logic [15:0] t2_report_ways;
  logic [15:0] t2_retire_raw;
  logic        t2_row_raw;
  logic        t2_forward_raw;
  logic        t2_dirty_raw;
  logic [3:0]  read_quadrants;
  logic [3:0]  write_quadrants;
  logic [1:0]  read_local;
  logic [1:0]  write_local;
  logic [3:0]  report_index;
  logic [15:0] data_select5;
  logic [15:0] data_select6;

  // t2 registers, loaded every cycle and qualified by t2_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_present <= 1'b0;
      t2_commit <= 1'b0;
      t2_tag_error <= 1'b0;
      t2_replay <= 1'b0;
    end
    else begin
      t2_present <= present;
      t2_commit <= commit;
      t2_tag_error <= tag_error;
      t2_replay <= replay;
    end
  end

  assign t2_valid = t2_commit & ~t2_tag_error;

  always_ff @(posedge clk) begin
    t2_set <= set;
    t2_hit <= hit;
    t2_write <= write;
    t2_error <= error;
    t2_wake <= wake;
    t2_state_raw <= state_write;
    t2_halves <= state_halves;
    t2_tag <= tag;
    t2_id <= id;
    t2_fill_id <= fill_id;
    t2_entry <= entry;
    t2_install <= install;
    t2_scrub_raw <= scrub;
    t2_owner <= owner;
    t2_read_ways <= read_ways;
    t2_write_raw <= write_ways;
    t2_merge <= merge;
    t2_near_read <= near_read;
    t2_near_write_raw <= near_write;
    t2_near_source <= near_source;
    t2_near_merge <= near_merge;
    t2_write_source <= write_source;
    t2_respond <= respond;
    t2_response_source <= response_source;
    t2_writeback <= writeback;
    t2_writeback_source <= writeback_source;
    t2_victim_tag <= victim_tag;
    t2_fill <= fill;
    t2_fill_drop <= fill_drop;
    t2_miss <= miss;
    t2_count <= count;
    t2_count_near <= count_near;
    t2_events <= events;
    t2_tag_errors <= tag_errors;
    t2_report_ways <= report_ways;
    t2_retire_raw <= retire_way;
    t2_row_raw <= row_write;
    t2_forward_raw <= forward;
    t2_forward_word <= forward_next;
    t2_dirty_raw <= dirty_write;
    t2_dirty_row <= dirty_next;
  end

  // row register, loaded only for row operations
  llc_icg u_row_gate (
    .clk     (clk),
    .en      (row_load),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk) begin
    t2_row <= row_next;
  end

  assign t2_row_write = t2_valid & t2_row_raw;
  assign t2_forward = t2_valid & t2_forward_raw;
  assign t2_state_write = t2_valid & t2_state_raw;
  assign t2_state_mask = {{32{t2_halves[1]}}, {32{t2_halves[0]}}};
  assign t2_dirty_write = t2_valid & t2_dirty_raw;
  assign t2_write_ways = t2_write_raw & {16{t2_valid}};
  assign t2_near_write = t2_valid & t2_near_write_raw;
  assign t2_near_copy = t2_near_write & ~t2_near_source;
  assign t2_retire = t2_retire_raw & {16{t2_valid}};
  assign t2_scrub = t2_valid & t2_scrub_raw;
  assign t2_source = {t2_install, t2_entry} & {17{t2_valid}};

  // way one-hots to quadrant and local way
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    assign read_quadrants[quadrant] = |t2_read_ways[4 * quadrant +: 4];
    assign write_quadrants[quadrant] = |t2_write_raw[4 * quadrant +: 4];
  end

  assign read_local[0] = |(t2_read_ways & 16'haaaa);
  assign read_local[1] = |(t2_read_ways & 16'hcccc);
  assign write_local[0] = |(t2_write_raw & 16'haaaa);
  assign write_local[1] = |(t2_write_raw & 16'hcccc);

  always_comb begin
    report_index = '0;
    for (int way = 15; way >= 0; way--) begin
      if (t2_report_ways[way]) begin
        report_index = 4'(way);
      end
    end
  end

  // command registered at the end of t2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_set <= '0;
      q_rd <= '0;
      q_rd_way <= '0;
      q_wr <= '0;
      q_wr_way <= '0;
      q_merge <= 1'b0;
      c_near_rd <= 1'b0;
      c_near_wr <= 1'b0;
      c_near_src <= 1'b0;
      c_near_merge <= 1'b0;
      c_wsrc <= 2'd3;
      c_rsp <= 1'b0;
      c_rsp_id <= '0;
      c_rsp_src <= '0;
      c_wb <= 1'b0;
      c_wb_src <= 1'b0;
      c_wb_addr <= '0;
      c_fill <= 1'b0;
      c_fill_drop <= 1'b0;
      c_fill_id <= '0;
      c_miss <= 1'b0;
      c_miss_addr <= '0;
      c_count <= 1'b0;
      c_count_near <= 1'b0;
      c_ev <= '0;
      c_tag_err <= '0;
      c_err_way <= '0;
    end
    else begin
      c_valid <= t2_valid;
      c_set <= t2_set;
      q_rd <= read_quadrants & {4{t2_valid}};
      q_rd_way <= read_local;
      q_wr <= write_quadrants & {4{t2_valid}};
      q_wr_way <= write_local;
      q_merge <= t2_valid & t2_merge;
      c_near_rd <= t2_valid & t2_near_read;
      c_near_wr <= t2_near_write;
      c_near_src <= t2_near_source;
      c_near_merge <= t2_valid & t2_near_merge;
      c_wsrc <= t2_valid ? t2_write_source : 2'd3;
      c_rsp <= t2_valid & t2_respond;
      c_rsp_id <= t2_id;
      c_rsp_src <= t2_response_source;
      c_wb <= t2_valid & t2_writeback;
      c_wb_src <= t2_writeback_source;
      c_wb_addr <= {t2_victim_tag, t2_set};
      c_fill <= t2_valid & t2_fill;
      c_fill_drop <= t2_valid & t2_fill_drop;
      c_fill_id <= t2_fill_id;
      c_miss <= t2_valid & t2_miss;
      c_miss_addr <= {t2_tag, t2_set};
      c_count <= t2_valid & t2_count;
      c_count_near <= t2_valid & t2_count_near;
      c_ev <= {t2_replay, t2_events & {7{t2_valid}}};
      c_tag_err <= t2_tag_errors & {3{t2_valid}};
      c_err_way <= report_index;
    end
  end

  // conflict records of the two operations committed before the one in t2. the first copies
  // the command registers, so that these drive their pins alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record2_set <= '0;
      record2_ways <= '0;
      record2_near <= 1'b0;
      record2_copy <= 1'b0;
    end
    else begin
      record2_set <= t2_set;
      for (int way = 0; way < 16; way++) begin
        record2_ways[way] <= t2_valid & write_quadrants[way / 4] & (write_local == 2'(way % 4));
      end
      record2_near <= t2_near_write;
      record2_copy <= t2_near_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record3_ways <= '0;
      record3_near <= 1'b0;
      record3_copy <= 1'b0;
    end
    else begin
      record3_ways <= record2_ways;
      record3_near <= record2_near;
      record3_copy <= record2_copy;
    end
  end

  always_ff @(posedge clk) begin
    record3_set <= record2_set;
  end

  // the state word of the operation two ahead, written to the state file at the end of its t2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward2 <= 1'b0;
    end
    else begin
      forward2 <= t2_forward;
    end
  end

  always_ff @(posedge clk) begin
    forward2_word <= t2_forward_word;
  end

  // queue entry whose data is read in cycle 7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select5 <= '0;
      data_select6 <= '0;
      data_select <= '0;
    end
    else begin
      data_select5 <= (t2_write_source == 2'd0) ? (t2_entry & {16{t2_valid}}) : 16'd0;
      data_select6 <= data_select5;
      data_select <= data_select6;
    end
  end

endmodule
