module llc_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import llc_ref_pkg::*;
  import llc_bank_env_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_THRESH = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_INJ_DATA = 12'h010;
  localparam bit [11:0] REG_INJ_TAG = 12'h014;
  localparam bit [11:0] REG_TAG_CE = 12'h020;
  localparam bit [11:0] REG_TAG_UE = 12'h024;
  localparam bit [11:0] REG_TAG_HARD = 12'h028;
  localparam bit [11:0] REG_TAG_FIRST = 12'h02C;
  localparam bit [11:0] REG_DATA_CE = 12'h030;
  localparam bit [11:0] REG_DATA_UE = 12'h034;
  localparam bit [11:0] REG_DATA_FIRST = 12'h038;
  localparam bit [11:0] REG_NEAR_CE = 12'h040;
  localparam bit [11:0] REG_NEAR_UE = 12'h044;
  localparam bit [11:0] REG_NEAR_FIRST = 12'h048;
  localparam bit [11:0] REG_LOG_CLEAR = 12'h04C;
  localparam bit [11:0] EV_LOOKUP = 12'h080;
  localparam bit [11:0] EV_NEAR_HIT = 12'h084;
  localparam bit [11:0] EV_HOME_HIT = 12'h088;
  localparam bit [11:0] EV_MISS = 12'h08C;
  localparam bit [11:0] EV_COPY = 12'h090;
  localparam bit [11:0] EV_COPY_SKIP = 12'h094;
  localparam bit [11:0] EV_NEAR_WB = 12'h098;
  localparam bit [11:0] EV_FILL = 12'h09C;
  localparam bit [11:0] EV_WB = 12'h0A0;
  localparam bit [11:0] EV_REPLAY = 12'h0A4;
  localparam bit [11:0] EV_STALL = 12'h0A8;
  localparam bit [11:0] EV_CLEAR = 12'h0FC;

  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  localparam int GRACE = 12;
  localparam int SWEEP = 256;

  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [47:0] scan_in = '0;
  logic [47:0] scan_out;

  logic req_valid;
  logic req_ready;
  logic [51:0] req_addr;
  logic [1:0] req_op;
  logic [11:0] req_id;
  logic [511:0] req_data;
  logic [63:0] req_be;
  logic rsp_valid;
  logic [11:0] rsp_id;
  logic [1:0] rsp_status;
  logic [511:0] rsp_data;

  logic mrd_valid;
  logic mrd_ready;
  logic [45:0] mrd_addr;
  logic [4:0] mrd_id;
  logic fill_valid;
  logic fill_ready;
  logic [4:0] fill_id;
  logic fill_last;
  logic [255:0] fill_data;
  logic [3:0] fill_poison;
  logic wb_valid;
  logic wb_ready;
  logic [45:0] wb_addr;
  logic wb_last;
  logic [255:0] wb_data;
  logic [3:0] wb_poison;

  logic axi_awvalid;
  logic axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [11:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  llc_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_clk     (axi_clk),
    .axi_rst_n   (axi_rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_addr    (req_addr),
    .req_op      (req_op),
    .req_id      (req_id),
    .req_data    (req_data),
    .req_be      (req_be),
    .rsp_valid   (rsp_valid),
    .rsp_id      (rsp_id),
    .rsp_status  (rsp_status),
    .rsp_data    (rsp_data),
    .mrd_valid   (mrd_valid),
    .mrd_ready   (mrd_ready),
    .mrd_addr    (mrd_addr),
    .mrd_id      (mrd_id),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_id     (fill_id),
    .fill_last   (fill_last),
    .fill_data   (fill_data),
    .fill_poison (fill_poison),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_addr     (wb_addr),
    .wb_last     (wb_last),
    .wb_data     (wb_data),
    .wb_poison   (wb_poison),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  llc_mesh_stop u_mesh (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_addr   (req_addr),
    .req_op     (req_op),
    .req_id     (req_id),
    .req_data   (req_data),
    .req_be     (req_be),
    .rsp_valid  (rsp_valid),
    .rsp_id     (rsp_id),
    .rsp_status (rsp_status),
    .rsp_data   (rsp_data)
  );

  llc_mem_fabric u_mem (
    .clk         (clk),
    .rst_n       (rst_n),
    .mrd_valid   (mrd_valid),
    .mrd_ready   (mrd_ready),
    .mrd_addr    (mrd_addr),
    .mrd_id      (mrd_id),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_id     (fill_id),
    .fill_last   (fill_last),
    .fill_data   (fill_data),
    .fill_poison (fill_poison),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_addr     (wb_addr),
    .wb_last     (wb_last),
    .wb_data     (wb_data),
    .wb_poison   (wb_poison)
  );

  llc_reg_master u_axi (
    .axi_clk     (axi_clk),
    .clk         (clk),
    .axi_rst_n   (axi_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // clocks, rising edges aligned
  real period_ns = 0.909;
  int period_ps;
  int high_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(high_ps / 1000.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // quiet ports during resets
  bit checks_on = 0;
  int core_low_cycles = 0;
  int core_high_cycles = 0;
  bit core_quiet = 0;
  longint ready_rise_cycle = 0;
  bit ready_seen = 0;
  int axi_low_cycles = 0;
  longint fall_cycle = 0;
  int open_at_fall = 0;
  bit slave_held = 0;
  longint held_cycle = 0;
  bit slave_failed = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
      ready_seen = 0;
    end else begin
      core_low_cycles = 0;
      core_high_cycles++;
    end
    core_quiet = (!rst_n && core_low_cycles > GRACE) || (rst_n && core_high_cycles <= SWEEP);

    // The first cycle after the fall of rst_n with req_ready low is taken for the core's reset, and the
    // AXI slave must be quiet from that cycle on. The rule is armed only with at most 14 requests open at
    // the fall; with 14 held, req_ready can still fall for one cycle of flow control, and the rule would
    // then fail a correct slave (a known weakness in the bench notes).
    if (!rst_n && core_low_cycles == 1) begin
      fall_cycle = cycle;
      open_at_fall = reference.outstanding();
      slave_held = 0;
      slave_failed = 0;
    end
    if (rst_n && core_high_cycles > SWEEP) begin
      slave_held = 0;
    end else if (!slave_held && req_ready === 1'b0 && open_at_fall < 15) begin
      slave_held = 1;
      held_cycle = cycle;
    end
    if (checks_on && slave_held && !slave_failed && axi_rst_n &&
        {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
      fail($sformatf("AXI awready %b wready %b arready %b bvalid %b rvalid %b %0d cycles after rst_n fell, with req_ready low",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, cycle - fall_cycle + 1));
      slave_failed = 1;
    end

    if (checks_on) begin
      if (core_quiet) begin
        if (req_ready !== 1'b0) fail("req_ready is not low during core reset or sweep");
        if (fill_ready !== 1'b0) fail("fill_ready is not low during core reset or sweep");
        if (mrd_valid !== 1'b0) fail("mrd_valid is not low during core reset or sweep");
        if (wb_valid !== 1'b0) fail("wb_valid is not low during core reset or sweep");
        if (rsp_valid !== 1'b0) fail("rsp_valid is not low during core reset or sweep");
      end
      if (rst_n && !ready_seen && req_ready === 1'b1) begin
        ready_seen = 1;
        ready_rise_cycle = cycle;
        if (core_high_cycles > SWEEP + 24)
          fail($sformatf("req_ready rose %0d cycles after the core reset", core_high_cycles));
      end
      if (rst_n && !ready_seen && core_high_cycles == SWEEP + 25) fail("req_ready did not rise after the sweep");
      if (rst_n && core_high_cycles > SWEEP) begin
        if ($isunknown({req_ready, rsp_valid, mrd_valid, wb_valid, fill_ready}))
          fail("a control output of the core domain is unknown");
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) axi_low_cycles++;
    else axi_low_cycles = 0;
    if (checks_on) begin
      if (axi_low_cycles > 3 && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("the AXI slave is not quiet during its reset");
      if (core_quiet && axi_rst_n && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("the AXI slave is not quiet during core reset or sweep");
      if (axi_rst_n && core_high_cycles > SWEEP && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("a control output of the AXI slave is unknown");
    end
  end

  // run control
  string test_name;
  int seed;
  llc_random rng;
  longint watchdog_cycles = 80000;
  bit finishing = 0;

  task automatic finish_run(string reason);
    if (finishing) return;
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    if (reason != "") fail(reason);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) finish_run($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
    if (errors >= 10) finish_run("");
  end

  // addresses and byte enables
  task automatic idle(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic bit [45:0] line_of(int group, int set, int index);
    return {38'(group * 1024 + index + 1), 8'(set)};
  endfunction

  function automatic bit [51:0] address_of(bit [45:0] line);
    return {line, 6'(rng.below(64))};
  endfunction

  function automatic bit [63:0] partial_be();
    bit [63:0] be;
    case (rng.below(5))
      0: be = {rng.next()};
      1: be = 64'hFF << (8 * rng.below(8));
      2: be = 64'h1 << rng.below(64);
      3: be = ~(64'h1 << rng.below(64));
      default: be = {rng.next()} & {rng.next()};
    endcase
    if (be == '1) be[0] = 0;
    return be;
  endfunction

  // register accesses and single requests are each carried out by one process, because the simulator build
  // copies a task with timing controls into every place that calls it.
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    int aw_delay;
    int w_delay;
  } reg_request_t;

  reg_request_t reg_requests[$];
  int reg_posted = 0;
  int reg_served = 0;
  bit [31:0] reg_data[int];
  bit [1:0] reg_resp[int];
  bit reg_ok[int];

  initial forever begin
    reg_request_t r;
    bit [31:0] data;
    bit [1:0] resp;
    bit ok;
    while (reg_requests.size() == 0) @(negedge clk);
    r = reg_requests.pop_front();
    data = '0;
    if (r.write) u_axi.write(r.addr, r.data, r.strb, r.aw_delay, r.w_delay, resp, ok);
    else u_axi.read(r.addr, data, resp, ok);
    reg_data[reg_served] = data;
    reg_resp[reg_served] = resp;
    reg_ok[reg_served] = ok;
    reg_served++;
  end

  task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                            input int aw_delay, input int w_delay, output bit [31:0] data, output bit [1:0] resp,
                            output bit ok);
    reg_request_t r;
    int ticket = reg_posted;
    r.write = write;
    r.addr = addr;
    r.data = wdata;
    r.strb = strb;
    r.aw_delay = aw_delay;
    r.w_delay = w_delay;
    reg_posted++;
    reg_requests.push_back(r);
    while (reg_served <= ticket) @(negedge clk);
    data = reg_data[ticket];
    resp = reg_resp[ticket];
    ok = reg_ok[ticket];
    reg_data.delete(ticket);
    reg_resp.delete(ticket);
    reg_ok.delete(ticket);
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [1:0] expect_resp = OKAY, bit [3:0] strb = 4'hF,
                           int aw_delay = 0, int w_delay = 0);
    bit [31:0] unused;
    bit [1:0] resp;
    bit ok;
    reg_access(1, addr, data, strb, aw_delay, w_delay, unused, resp, ok);
    if (!ok) fail($sformatf("axi write to %h was dropped", addr));
    else if (resp != expect_resp) fail($sformatf("axi write to %h answered %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, input bit [1:0] expect_resp = OKAY);
    bit [1:0] resp;
    bit ok;
    reg_access(0, addr, '0, '0, 0, 0, data, resp, ok);
    if (!ok) fail($sformatf("axi read of %h was dropped", addr));
    else if (resp != expect_resp) fail($sformatf("axi read of %h answered %0d, expected %0d", addr, resp, expect_resp));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  // a released override leaves cot_on unknown until a count moves it off the threshold
  task automatic set_ctrl(bit override, bit force_on);
    reg_write(REG_CTRL, {30'd0, force_on, override});
    if (shadow.cot_override && !override) shadow.cot_known = 0;
    shadow.cot_override = override;
    shadow.cot_force = force_on;
  endtask

  task automatic set_thresh(int value);
    reg_write(REG_THRESH, 32'(5'(value)));
    shadow.threshold = value;
  endtask

  longint stall_base = 0;

  task automatic clear_events();
    reg_write(EV_CLEAR, 32'd1);
    shadow.clear_events();
    stall_base = u_mesh.stall_cycles;
  endtask

  // event counters against the placement model, with the bank idle
  // a replay woken by its install can be squashed while the fill is written, so squashes are checked only without misses.
  task automatic check_events(string where);
    bit [11:0] addr[$];
    longint value[$];
    addr = '{EV_LOOKUP, EV_NEAR_HIT, EV_HOME_HIT, EV_MISS, EV_COPY, EV_COPY_SKIP, EV_NEAR_WB, EV_FILL, EV_WB,
             EV_REPLAY, EV_STALL};
    value = '{shadow.ev_lookup, shadow.ev_near_hit, shadow.ev_home_hit, shadow.ev_miss, shadow.ev_copy, shadow.ev_copy_skip,
              shadow.ev_near_wb, shadow.ev_fill, shadow.ev_wb, shadow.ev_miss == 0 ? 0 : -1,
              u_mesh.stall_cycles - stall_base};
    foreach (addr[i])
      if (value[i] >= 0) reg_expect(addr[i], 32'(value[i]), '1, $sformatf("%s: event counter %h", where, addr[i]));
  endtask

  task automatic check_status(string where);
    bit [31:0] v;
    reg_read(REG_STATUS, v);
    if (!shadow.cot_override && !shadow.cot_known) v[0] = shadow.cot();
    if (v[0] != shadow.cot() || $signed(v[8:4]) != shadow.counter)
      fail($sformatf("%s: STATUS cot_on %0d counter %0d, expected %0d and %0d", where, v[0], $signed(v[8:4]),
                     shadow.cot(), shadow.counter));
  endtask

  // single requests
  bit latency_checks = 1;
  llc_outcome last;
  int last_id = 0;

  typedef struct {
    bit [45:0] line;
    bit [1:0] op;
    bit [511:0] data;
    bit [63:0] be;
  } quiet_request_t;

  quiet_request_t quiet_requests[$];
  int quiet_posted = 0;
  int quiet_served = 0;

  initial forever begin
    quiet_request_t q;
    while (quiet_requests.size() == 0) @(negedge clk);
    q = quiet_requests.pop_front();
    serve_quiet(q.line, q.op, q.data, q.be);
    quiet_served++;
  end

  task automatic quiet(bit [45:0] line, bit [1:0] op, bit [511:0] data, bit [63:0] be);
    quiet_request_t q;
    int ticket = quiet_posted;
    q.line = line;
    q.op = op;
    q.data = data;
    q.be = be;
    quiet_posted++;
    quiet_requests.push_back(q);
    while (quiet_served <= ticket) @(negedge clk);
  endtask

  task automatic serve_quiet(bit [45:0] line, bit [1:0] op, bit [511:0] data, bit [63:0] be);
    int id;
    int wb_before = u_mem.wb_log.size();
    int mrd_before = u_mem.mrd_count(line);
    int wait_count = 0;
    if (op == OP_READ && !shadow.cot_override && !shadow.cot_known) fail("test sequence reads while copy-on-touch is unknown");
    last = shadow.access(line, op);
    reference.set_near(line, last.near_hit);
    id = u_mesh.send(address_of(line), op, data, be);
    last_id = id;
    if (latency_checks) u_mesh.expect_latency(id, last.miss ? -11 : 11);

    // a single request that stays open this long is lost, so the run stops here rather than at the watchdog
    while (!u_mesh.finished(id) && wait_count < 3000) begin
      @(negedge clk);
      wait_count++;
    end
    if (!u_mesh.finished(id)) finish_run($sformatf("id %0d to line %h has had no response for 3000 cycles", id, line));
    wait_count = 0;
    if (last.miss && u_mem.mrd_count(line) != mrd_before + 1)
      fail($sformatf("miss on line %h sent %0d memory reads", line, u_mem.mrd_count(line) - mrd_before));
    if (!last.miss && !last.opcode_error && u_mem.mrd_count(line) != mrd_before)
      fail($sformatf("line %h, expected to hit, was read from memory", line));
    if (last.writeback) begin
      while (u_mem.wb_log.size() == wb_before && wait_count < 200) begin
        @(negedge clk);
        wait_count++;
      end
      if (u_mem.wb_log.size() == wb_before) fail($sformatf("expected writeback of line %h did not come", last.writeback_line));
      else if (u_mem.wb_log[wb_before] != last.writeback_line)
        fail($sformatf("writeback of line %h, expected line %h", u_mem.wb_log[wb_before], last.writeback_line));
    end
    idle(4);
    if (u_mem.wb_log.size() != wb_before + int'(last.writeback))
      fail($sformatf("access to line %h gave %0d writebacks, expected %0d", line, u_mem.wb_log.size() - wb_before,
                     last.writeback));
  endtask

  task automatic quiet_read(bit [45:0] line);
    quiet(line, OP_READ, '0, '0);
  endtask

  task automatic quiet_write(bit [45:0] line, bit [63:0] be = '1);
    quiet(line, OP_WRITE, rng.line(), be);
  endtask

  // warm sets, one line per set at a time
  task automatic warm(int group, int first_set, int set_count, int lines);
    int ids[$];
    int cycles;
    for (int index = 0; index < lines; index++) begin
      ids.delete();
      for (int s = first_set; s < first_set + set_count; s++) begin
        bit [45:0] line = line_of(group, s, index);
        void'(shadow.access(line, OP_READ));
        ids.push_back(u_mesh.send(address_of(line), OP_READ, '0, '0));
      end
      foreach (ids[i]) u_mesh.wait_response(ids[i], cycles);
    end
    idle(20);
  endtask

  // constrained random traffic
  bit stop_traffic = 0;

  task automatic random_traffic(int count, int group, int first_set, int set_count, int lines, int opcode_percent);
    bit [45:0] hot[4];
    foreach (hot[i]) hot[i] = line_of(group, first_set + rng.below(set_count), rng.below(lines));
    for (int n = 0; n < count && !stop_traffic; n++) begin
      bit [45:0] line;
      bit [1:0] op;
      bit [63:0] be;
      int kind = rng.below(100);
      while (u_mesh.queue.size() >= 3 && !stop_traffic) @(negedge clk);
      if (stop_traffic) break;
      if (rng.chance(30)) line = hot[rng.below(4)];
      else line = line_of(group, first_set + rng.below(set_count), rng.below(lines));
      be = '1;
      if (kind < opcode_percent) begin
        op = 2'(2 + rng.below(2));
      end else if (kind < 50) begin
        op = OP_READ;
        be = '0;
      end else if (kind < 72) begin
        op = OP_WRITE;
      end else begin
        op = OP_WRITE;
        be = partial_be();
      end
      void'(u_mesh.send(address_of(line), op, rng.line(), be));
      if (rng.chance(5)) idle(rng.range(1, 20));
    end
  endtask

  // read back a range of lines
  task automatic read_back(int group, int first_set, int set_count, int lines);
    for (int s = first_set; s < first_set + set_count; s++)
      for (int i = 0; i < lines; i++) begin
        while (u_mesh.queue.size() >= 3) @(negedge clk);
        void'(u_mesh.send(address_of(line_of(group, s, i)), OP_READ, '0, '0));
      end
  endtask

  task automatic backpressure(int level);
    case (level)
      0: begin
        u_mesh.gap_percent = 0;
        u_mem.mrd_ready_percent = 100;
        u_mem.wb_ready_percent = 100;
        u_mem.fill_delay_min = 6;
        u_mem.fill_delay_max = 6;
        u_mem.fill_gap_percent = 0;
        u_axi.ready_delay_max = 0;
      end
      1: begin
        u_mesh.gap_percent = 10;
        u_mem.mrd_ready_percent = 60;
        u_mem.wb_ready_percent = 60;
        u_mem.fill_delay_min = 4;
        u_mem.fill_delay_max = 60;
        u_mem.fill_gap_percent = 30;
        u_axi.ready_delay_max = 2;
      end
      default: begin
        u_mesh.gap_percent = 30;
        u_mem.mrd_ready_percent = 25;
        u_mem.wb_ready_percent = 25;
        u_mem.fill_delay_min = 10;
        u_mem.fill_delay_max = 150;
        u_mem.fill_gap_percent = 60;
        u_axi.ready_delay_max = 4;
      end
    endcase
  endtask

  // core reset of bank, mesh stop and fabric
  longint reset_rise_cycle = 0;

  task automatic core_reset(int low_cycles);
    @(negedge clk);
    u_mesh.ignore_responses = 1;
    rst_n = 0;
    idle(low_cycles);
    reference.core_reset();
    shadow.reset();
    rst_n = 1;
    reset_rise_cycle = cycle;
    u_mesh.ignore_responses = 0;
  endtask

  task automatic wait_sweep();
    int n = 0;
    while (req_ready !== 1'b1 && n < SWEEP + 64) begin
      @(negedge clk);
      n++;
    end
    idle(2);
  endtask

  task automatic start();
    rst_n = 0;
    axi_rst_n = 0;
    idle(GRACE + 4);
    checks_on = 1;
    idle(4);
    rst_n = 1;
    axi_rst_n = 1;
    wait_sweep();
  endtask

  // data flips of one injection
  typedef struct {
    int word;
    bit double_bit;
    int bit0;
    int bit1;
  } flip_t;

  // register fields
  function automatic bit [31:0] inj_data(bit target, bit double_bit, int word, int bit0, int bit1);
    return {12'd0, 7'(bit1), 7'(bit0), 3'(word), double_bit, target, 1'b1};
  endfunction

  function automatic bit [31:0] inj_tag(bit enable, bit double_bit, int set, int way, int bit0, int bit1);
    return {6'd0, 6'(bit1), 6'(bit0), 4'(way), 8'(set), double_bit, enable};
  endfunction

  function automatic bit [31:0] data_first(int set, int way, int word, bit uncorrectable);
    return {15'd0, uncorrectable, 3'(word), 4'(way), 8'(set), 1'b1};
  endfunction

  function automatic bit [31:0] near_first(int set, int word, bit uncorrectable);
    return {15'd0, uncorrectable, 3'(word), 4'd0, 8'(set), 1'b1};
  endfunction

  function automatic bit [31:0] tag_first(int set, int way, bit uncorrectable);
    return {18'd0, uncorrectable, 4'(way), 8'(set), 1'b1};
  endfunction

  task automatic wait_all(ref int ids[$]);
    int cycles;
    foreach (ids[i]) u_mesh.wait_response(ids[i], cycles);
  endtask

  // workload
  task automatic test_workload();
    bit [45:0] probe[16];
    bit [31:0] home_before;
    bit [31:0] near_before;
    bit [31:0] home_after;
    bit [31:0] near_after;
    bit [31:0] replays;
    int worst = 0;
    int ids[$];
    int rounds = 96;
    int total;
    longint first_mark;
    longint last_mark;
    longint count_start;
    longint start_cycle;
    longint end_cycle;
    int slow = 0;
    real gbps;

    set_ctrl(1, 1);

    // one set filled with sixteen lines
    for (int i = 0; i < 16; i++) begin
      probe[i] = line_of(1, 200, i);
      quiet_read(probe[i]);
    end

    // home hit, then near hit, on every way
    for (int i = 0; i < 16; i++)
      for (int pass = 0; pass < 2; pass++) begin
        reg_read(EV_HOME_HIT, home_before);
        reg_read(EV_NEAR_HIT, near_before);
        quiet_read(probe[i]);
        reg_read(EV_HOME_HIT, home_after);
        reg_read(EV_NEAR_HIT, near_after);
        if (pass == 0 && (home_after != home_before + 1 || near_after != near_before))
          fail($sformatf("line %h in way %0d was not served from its home way", probe[i], shadow.find(probe[i])));
        if (pass == 1 && (near_after != near_before + 1 || home_after != home_before))
          fail($sformatf("copy of line %h was not served from the near way", probe[i]));
        if (u_mesh.latency[last_id] > worst) worst = u_mesh.latency[last_id];
      end
    $display("FIGURE hit_latency_max %0d", worst);

    // stream sets and their near lines
    warm(2, 32, 16, 16);
    ids.delete();
    for (int k = 0; k < 16; k++) begin
      bit [45:0] line = line_of(2, 32 + k, (k % 4 == 0) ? 15 : 0);
      void'(shadow.access(line, OP_READ));
      ids.push_back(u_mesh.send(address_of(line), OP_READ, '0, '0));
    end
    wait_all(ids);
    idle(20);
    reg_read(EV_REPLAY, replays);

    // set k takes one kind of access, so that no access meets a taken slot under the conflict rules.
    ids.delete();
    for (int r = 0; r < rounds; r++)
      for (int p = 0; p < 16; p++) begin
        bit [45:0] line;
        bit [1:0] op = OP_READ;
        bit [63:0] be = '0;
        case (p % 8)
          0, 4: line = line_of(2, 32 + p, r % 16);
          1, 5: line = line_of(2, 32 + p, 0);
          2: begin
            line = line_of(2, 32 + p, 0);
            op = OP_WRITE;
            be = partial_be();
          end
          3: begin
            line = line_of(2, 32 + p, 0);
            op = OP_WRITE;
            be = '1;
          end
          6: begin
            line = line_of(2, 32 + p, 1 + r % 15);
            op = OP_WRITE;
            be = '1;
          end
          default: begin
            line = line_of(2, 32 + p, 1 + r % 15);
            op = OP_WRITE;
            be = partial_be();
          end
        endcase
        reference.set_near(line, shadow.has_near(line));
        void'(shadow.access(line, op));
        ids.push_back(u_mesh.send(address_of(line), op, rng.line(), be));
      end

    // steady window
    total = rounds * 16;
    count_start = u_mesh.answered;
    first_mark = count_start + 64;
    last_mark = count_start + total - 64;
    while (u_mesh.answered < first_mark) @(negedge clk);
    start_cycle = cycle;
    while (u_mesh.answered < last_mark) @(negedge clk);
    end_cycle = cycle;
    wait_all(ids);
    gbps = real'(last_mark - first_mark) * 64.0 / (real'(end_cycle - start_cycle) * period_ns);
    foreach (ids[i]) if (u_mesh.latency[ids[i]] != 11) slow++;
    reg_read(EV_REPLAY, home_after);
    $display("workload: %0d hits in %0d cycles, %0d answered later than 11 cycles, %0d squashed operations",
             last_mark - first_mark, end_cycle - start_cycle, slow, home_after - replays);
    $display("FIGURE line_gbps %0.2f", gbps);
  endtask

  // misses
  task automatic test_miss();
    bit [45:0] x;
    bit [45:0] d;
    bit [45:0] z;
    int ids[$];
    int id_z;
    int id_d;
    int mrd_before;
    int n;
    bit [45:0] lines[$];
    bit [1:0] ops[$];
    bit [63:0] bes[$];

    set_ctrl(1, 1);
    clear_events();

    // clean and dirty victims
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, 10, i));
    for (int i = 0; i < 16; i += 2) quiet_write(line_of(1, 10, i), (i % 4 == 0) ? '1 : partial_be());
    for (int i = 16; i < 32; i++) quiet_read(line_of(1, 10, i));
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, 10, i));
    check_events("victims");

    // requests behind a miss
    x = line_of(1, 11, 0);
    u_mem.fill_delay_min = 40;
    u_mem.fill_delay_max = 40;
    ids.delete();
    ids.push_back(u_mesh.send(address_of(x), OP_READ, '0, '0));
    ids.push_back(u_mesh.send(address_of(x), OP_WRITE, rng.line(), '1));
    ids.push_back(u_mesh.send(address_of(x), OP_READ, '0, '0));
    ids.push_back(u_mesh.send(address_of(x), OP_WRITE, rng.line(), partial_be()));
    ids.push_back(u_mesh.send(address_of(x), OP_READ, '0, '0));
    wait_all(ids);
    if (u_mem.mrd_count(x) != 1) fail($sformatf("five requests to one missing line sent %0d memory reads", u_mem.mrd_count(x)));
    backpressure(0);
    for (int i = 0; i < 5; i++) void'(shadow.access(x, i % 2 ? OP_WRITE : OP_READ));
    idle(20);
    check_events("requests behind a miss");

    // memory read behind a writeback
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, 12, i));
    for (int i = 0; i < 16; i++) quiet_write(line_of(1, 12, i));
    d = shadow.line_at(12, shadow.victim(12));
    z = line_of(1, 12, 16);
    u_mem.hold_writebacks = 1;
    void'(shadow.access(z, OP_READ));
    id_z = u_mesh.send(address_of(z), OP_READ, '0, '0);
    n = 0;
    while (!(wb_valid === 1'b1 && wb_addr == d) && n < 200) begin
      @(negedge clk);
      n++;
    end
    if (n == 200) fail($sformatf("dirty victim %h was not offered for writeback", d));
    mrd_before = u_mem.mrd_count(d);
    void'(shadow.access(d, OP_READ));
    id_d = u_mesh.send(address_of(d), OP_READ, '0, '0);
    idle(150);
    if (u_mem.mrd_count(d) != mrd_before) fail($sformatf("line %h was read from memory before its writeback", d));
    u_mem.hold_writebacks = 0;
    ids.delete();
    ids.push_back(id_z);
    ids.push_back(id_d);
    wait_all(ids);
    if (u_mem.mrd_cycle(d) <= u_mem.wb_cycle(d)) fail($sformatf("memory read of line %h came before its writeback", d));

    // writeback buffer full
    warm(1, 14, 2, 16);
    lines.delete();
    ops.delete();
    bes.delete();
    for (int i = 0; i < 32; i++) begin
      lines.push_back(line_of(1, 14 + i / 16, i % 16));
      ops.push_back(OP_WRITE);
      bes.push_back('1);
    end
    burst(lines, ops, bes, 11);
    u_mem.hold_writebacks = 1;
    ids.delete();
    for (int i = 0; i < 32; i++) begin
      bit [45:0] line = line_of(1, 14 + i % 2, 16 + i / 2);
      void'(shadow.access(line, OP_READ));
      ids.push_back(u_mesh.send(address_of(line), OP_READ, '0, '0));
    end
    idle(400);
    n = 0;
    foreach (ids[i]) n += u_mesh.finished(ids[i]);
    $display("miss: %0d of 32 misses with dirty victims completed while no writeback could drain", n);
    if (n == 32) fail("installs went on with the writeback buffer full");
    u_mem.hold_writebacks = 0;
    wait_all(ids);
    read_back(1, 14, 2, 16);
    u_mesh.drain(4000);

    woken_before_install();
    woken_from_each_entry();

    // backpressure and fills out of order
    backpressure(2);
    random_traffic(500, 3, 40, 4, 24, 0);
    u_mesh.drain(30000);
    backpressure(0);
    read_back(3, 40, 4, 24);
    u_mesh.drain(4000);
  endtask

  // A request woken by its install must replay before the next install to its set can evict the line
  // again. An install leaves room for two lookups before the next one, and only requests older than
  // the woken one can take them, so these come from a chain of reads of one line ahead of the misses.
  // Ways 1 to 7 of set 18 are retired, so that hits on an upper way make way 0, just filled, the victim.
  task automatic woken_before_install();
    bit [45:0] a = line_of(1, 18, 9);
    bit [45:0] b = line_of(1, 18, 10);
    bit [45:0] x = line_of(1, 18, 1);
    bit [31:0] ue;
    llc_outcome outcome = new();
    int ids[$];
    int id_a;
    int id_b;
    int cycles;

    // ways 0 and 8 to 15 in use
    set_ctrl(1, 0);
    reg_read(REG_TAG_UE, ue);
    quiet_read(line_of(1, 18, 0));
    latency_checks = 0;
    for (int w = 1; w < 8; w++) begin
      reg_write(REG_INJ_TAG, inj_tag(1, 1, 18, w, 3, 41));
      shadow.retire(18, w);
      quiet_read(line_of(1, 18, 0));
      reg_write(REG_INJ_TAG, 0);
    end
    latency_checks = 1;
    reg_expect(REG_TAG_UE, ue + 7, '1, "TAG_UE after retiring ways 1 to 7 of set 18");
    for (int i = 1; i <= 8; i++) begin
      quiet_read(line_of(1, 18, i));
      if (shadow.find(line_of(1, 18, i)) != 7 + i) fail($sformatf("miss: line %h is not in way %0d", line_of(1, 18, i), 7 + i));
    end
    shadow.install(outcome, a);
    shadow.touch(18, shadow.find(x));
    if (shadow.victim(18) != shadow.find(a)) fail("miss: a hit after the first install does not make its way the victim");

    // the chain, then two misses
    ids.delete();
    for (int i = 0; i < 28; i++) ids.push_back(u_mesh.send(address_of(x), OP_READ, '0, '0));
    id_a = u_mesh.send(address_of(a), OP_READ, '0, '0);
    id_b = u_mesh.send(address_of(b), OP_READ, '0, '0);
    u_mesh.wait_response(id_a, cycles);
    u_mesh.wait_response(id_b, cycles);
    if (u_mem.mrd_count(a) != 1 || u_mem.mrd_count(b) != 1)
      fail($sformatf("miss: lines %h and %h were read from memory %0d and %0d times while their requests waited", a, b,
                     u_mem.mrd_count(a), u_mem.mrd_count(b)));
    wait_all(ids);
    idle(20);
    set_ctrl(1, 1);
  endtask

  // Rounds on set 18 as woken_before_install leaves it: the first miss installs into way 0, the chain's
  // hits make way 0 the victim again, and the second miss must not install before the first has replayed.
  // Chains of 29 to 42 reads put the first miss into queue entries 0 to 14 other than 8, which the chain
  // of 28 above covers, because each read of the chain frees its entry as a later one arrives.
  task automatic woken_from_each_entry();
    bit [45:0] x = line_of(1, 18, 1);
    int ids[$];
    int id_a;
    int id_b;
    int cycles;

    set_ctrl(1, 0);
    for (int round = 0; round < 14; round++) begin
      bit [45:0] a = line_of(2, 18, 2 * round);
      bit [45:0] b = line_of(2, 18, 2 * round + 1);
      ids.delete();
      for (int i = 0; i < 29 + round; i++) ids.push_back(u_mesh.send(address_of(x), OP_READ, '0, '0));
      id_a = u_mesh.send(address_of(a), OP_READ, '0, '0);
      id_b = u_mesh.send(address_of(b), OP_READ, '0, '0);
      u_mesh.wait_response(id_a, cycles);
      u_mesh.wait_response(id_b, cycles);
      if (u_mem.mrd_count(a) != 1 || u_mem.mrd_count(b) != 1)
        fail($sformatf("miss: after a chain of %0d reads, lines %h and %h were read from memory %0d and %0d times while their requests waited",
                       29 + round, a, b, u_mem.mrd_count(a), u_mem.mrd_count(b)));
      wait_all(ids);
      idle(20);
    end
    set_ctrl(1, 1);
  endtask

  // near way
  task automatic test_near();
    bit [45:0] a;
    bit [45:0] b;
    bit [45:0] v;
    bit [31:0] replays;
    bit [31:0] replays_after;
    bit [31:0] near_hits;
    bit [31:0] home_hits;
    bit [31:0] near_after;
    bit [31:0] home_after;
    bit [31:0] skips;
    bit [31:0] copies;
    bit [45:0] lines[$];
    bit [1:0] ops[$];
    bit [63:0] bes[$];
    int ids[$];
    int id;
    int cycles;
    longint first_accept;

    set_ctrl(1, 1);
    clear_events();

    // copy and near hit
    for (int i = 0; i < 4; i++) quiet_read(line_of(1, 20, i));
    a = line_of(1, 20, 0);
    b = line_of(1, 20, 1);
    quiet_read(a);
    quiet_read(a);

    // write to a near copy, then its replacement
    quiet_write(a);
    quiet_read(a);
    quiet_read(b);
    quiet_read(a);
    quiet_write(a, partial_be());
    quiet_read(a);
    check_events("near copies");

    // R1 sequence
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, 21, i));
    v = line_of(1, 21, 0);
    quiet_read(v);
    quiet_write(v);
    for (int i = 1; i < 16; i++) quiet_read(line_of(1, 21, i));
    if (shadow.victim(21) != shadow.find(v)) fail("near: R1 sequence does not make the written line the victim");
    quiet_read(line_of(1, 21, 16));
    quiet_read(v);

    // victim with a dirty near copy
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, 22, i));
    v = shadow.line_at(22, shadow.victim(22));
    quiet_read(v);
    quiet_write(v, partial_be());
    for (int w = 0; w < 16; w++)
      if (shadow.line_at(22, w) != v) quiet_write(shadow.line_at(22, w));
    if (shadow.victim(22) != shadow.find(v)) fail("near: sequence does not make the near line's home the victim");
    quiet_read(line_of(1, 22, 16));
    quiet_read(v);
    check_events("R1");

    // R3 mix
    warm(1, 24, 8, 4);
    reg_read(EV_REPLAY, replays);
    reg_read(EV_NEAR_HIT, near_hits);
    reg_read(EV_HOME_HIT, home_hits);
    ids.delete();
    for (int i = 0; i < 64; i++) begin
      bit [45:0] line = (i % 8 < 4) ? line_of(1, 24 + i % 8, (i / 8) % 3) : line_of(1, 24 + i % 8, 3);
      void'(shadow.access(line, OP_READ));
      id = u_mesh.send(address_of(line), OP_READ, '0, '0);
      u_mesh.expect_latency(id, 11);
      ids.push_back(id);
    end
    wait_all(ids);
    first_accept = u_mesh.accept_cycle[ids[0]];
    if (u_mesh.accept_cycle[ids[63]] - first_accept != 63)
      fail($sformatf("R3 mix of 64 hits took %0d cycles to accept", u_mesh.accept_cycle[ids[63]] - first_accept + 1));
    idle(10);
    reg_read(EV_REPLAY, replays_after);
    if (replays_after != replays) fail($sformatf("R3 mix squashed %0d operations", replays_after - replays));
    reg_read(EV_NEAR_HIT, near_after);
    reg_read(EV_HOME_HIT, home_after);
    $display("near: R3 mix served %0d hits from the near way and %0d from home ways", near_after - near_hits,
             home_after - home_hits);

    // dirty near hit behind a copy
    quiet_write(line_of(1, 28, 3));
    reg_read(EV_REPLAY, replays);
    ids.delete();
    begin
      bit [45:0] seq[5];
      bit [1:0] ops[5];
      seq[0] = home_line(1, 24, 3);
      seq[1] = home_line(1, 25, 4);
      seq[2] = home_line(1, 26, 4);
      seq[3] = home_line(1, 27, 4);
      seq[4] = line_of(1, 28, 3);
      ops[0] = OP_READ;
      ops[1] = OP_WRITE;
      ops[2] = OP_WRITE;
      ops[3] = OP_WRITE;
      ops[4] = OP_READ;
      for (int i = 0; i < 5; i++) begin
        reference.set_near(seq[i], shadow.has_near(seq[i]));
        void'(shadow.access(seq[i], ops[i]));
        ids.push_back(u_mesh.send(address_of(seq[i]), ops[i], rng.line(), '1));
      end
    end
    wait_all(ids);
    idle(10);
    reg_read(EV_REPLAY, replays_after);
    if (replays_after == replays) fail("a dirty near hit behind a copy was not squashed");
    if (u_mesh.latency[ids[4]] <= 11) fail("a squashed dirty near hit answered in 11 cycles");

    // S1: partial write to a clean near line behind a copy
    reg_read(EV_REPLAY, replays);
    ids.delete();
    begin
      bit [45:0] seq[5];
      seq[0] = home_line(1, 25, 3);
      seq[1] = home_line(1, 26, 4);
      seq[2] = home_line(1, 27, 4);
      seq[3] = home_line(1, 30, 3);
      seq[4] = line_of(1, 29, 3);
      for (int i = 0; i < 5; i++) begin
        bit [1:0] op = (i == 0) ? OP_READ : OP_WRITE;
        bit [63:0] be = (i == 4) ? partial_be() : '1;
        reference.set_near(seq[i], shadow.has_near(seq[i]));
        void'(shadow.access(seq[i], op));
        ids.push_back(u_mesh.send(address_of(seq[i]), op, rng.line(), be));
      end
    end
    wait_all(ids);
    idle(10);
    reg_read(EV_REPLAY, replays_after);
    if (replays_after == replays) fail("a partial write to a near line behind a copy was not squashed");
    quiet_read(line_of(1, 29, 3));
    quiet_read(line_of(1, 25, 1));

    // copy skipped for a taken slot
    warm(1, 36, 4, 4);
    quiet_write(line_of(1, 37, 3));
    reg_read(EV_COPY_SKIP, skips);
    reg_read(EV_COPY, copies);
    lines = '{line_of(1, 36, 0), line_of(1, 38, 0), line_of(1, 39, 0), line_of(1, 38, 1), line_of(1, 37, 0)};
    ops = '{OP_READ, OP_WRITE, OP_WRITE, OP_WRITE, OP_READ};
    bes = '{'0, '1, '1, '1, '0};
    for (int i = 0; i < 5; i++) begin
      if (i == 4) shadow.skip_copy = 1;
      void'(shadow.access(lines[i], ops[i]));
      id = u_mesh.send(address_of(lines[i]), ops[i], rng.line(), bes[i]);
      u_mesh.expect_latency(id, 11);
      ids.push_back(id);
    end
    wait_all(ids);
    ids.delete();
    idle(10);
    reg_expect(EV_COPY_SKIP, skips + 1, '1, "EV_COPY_SKIP after a copy behind a copy");
    reg_expect(EV_COPY, copies + 1, '1, "EV_COPY after a copy behind a copy");
    quiet_read(line_of(1, 37, 0));
    quiet_read(line_of(1, 37, 3));

    // requests right behind a copy of their line
    reg_read(EV_REPLAY, replays);
    pair(line_of(1, 36, 1), OP_READ, '0, 11, OP_READ, '0, 12);
    reg_read(EV_REPLAY, replays_after);
    if (replays_after != replays) fail("a read right behind a copy of its line was squashed");
    pair(line_of(1, 38, 2), OP_READ, '0, 11, OP_WRITE, partial_be(), -12);
    quiet_read(line_of(1, 38, 2));

    // every index of every word of the near way, as a single flip and as either flip of a double
    for (int set = 56; set < 72; set++) begin
      quiet_read(line_of(1, set, 0));
      quiet_read(line_of(1, set, 0));
      if (!shadow.has_near(line_of(1, set, 0))) fail($sformatf("near: line %h has no near copy", line_of(1, set, 0)));
    end
    near_flip_sweep();

    // a double flip with equal indices leaves the word unchanged
    begin
      flip_t same[$];
      flip_t f;
      f.word = 4;
      f.double_bit = 1;
      f.bit0 = 29;
      f.bit1 = 29;
      same.push_back(f);
      flip_batch(4, same);
    end
  endtask

  task automatic near_flip_sweep();
    flip_t plan[$];
    flip_t f;
    for (int word = 0; word < 8; word++)
      for (int index = 0; index < 72; index++) begin
        f.word = word;
        f.bit0 = index;
        f.double_bit = 0;
        f.bit1 = 0;
        plan.push_back(f);
        f.double_bit = 1;
        f.bit1 = (7 * index + 1) % 72;
        plan.push_back(f);
      end
    while (plan.size() > 0) begin
      flip_t batch[$];
      while (batch.size() < 16 && plan.size() > 0) batch.push_back(plan.pop_front());
      flip_batch(4, batch);
    end
  endtask

  // resident line without a near copy
  function automatic bit [45:0] home_line(int group, int set, int lines);
    for (int i = 0; i < lines; i++)
      if (!shadow.has_near(line_of(group, set, i))) return line_of(group, set, i);
    return line_of(group, set, 0);
  endfunction

  // requests back to back
  task automatic burst(bit [45:0] lines[$], bit [1:0] ops[$], bit [63:0] bes[$], int rule);
    int ids[$];
    int id;
    foreach (lines[i]) begin
      reference.set_near(lines[i], shadow.has_near(lines[i]));
      void'(shadow.access(lines[i], ops[i]));
      id = u_mesh.send(address_of(lines[i]), ops[i], rng.line(), bes[i]);
      if (rule != 0) u_mesh.expect_latency(id, rule);
      ids.push_back(id);
    end
    wait_all(ids);
    if (rule == 11 && u_mesh.accept_cycle[ids[ids.size() - 1]] - u_mesh.accept_cycle[ids[0]] != ids.size() - 1)
      fail($sformatf("%0d hits took %0d cycles to accept", ids.size(),
                     u_mesh.accept_cycle[ids[ids.size() - 1]] - u_mesh.accept_cycle[ids[0]] + 1));
    idle(12);
  endtask

  // two requests to one line back to back
  task automatic pair(bit [45:0] line, bit [1:0] op0, bit [63:0] be0, int rule0, bit [1:0] op1, bit [63:0] be1,
                      int rule1);
    int ids[$];
    reference.set_near(line, shadow.has_near(line));
    void'(shadow.access(line, op0));
    ids.push_back(u_mesh.send(address_of(line), op0, rng.line(), be0));
    u_mesh.expect_latency(ids[0], rule0);
    reference.set_near(line, shadow.has_near(line));
    void'(shadow.access(line, op1));
    ids.push_back(u_mesh.send(address_of(line), op1, rng.line(), be1));
    u_mesh.expect_latency(ids[1], rule1);
    wait_all(ids);
    if (u_mesh.accept_cycle[ids[1]] != u_mesh.accept_cycle[ids[0]] + 1)
      fail($sformatf("two requests to line %h were not taken back to back", line));
    idle(12);
  endtask

  // ordering
  task automatic test_order();
    bit [45:0] l;
    bit [45:0] lines[$];
    bit [1:0] ops[$];
    bit [63:0] bes[$];

    // R2 on a home way, then on a near copy
    set_ctrl(1, 0);
    warm(1, 50, 2, 8);
    l = line_of(1, 50, 0);
    for (int pass = 0; pass < 2; pass++) begin
      lines = '{l, l, l, l, l, l, l, l, l, l};
      ops = '{OP_WRITE, OP_WRITE, OP_READ, OP_WRITE, OP_WRITE, OP_READ, OP_WRITE, OP_WRITE, OP_READ, OP_READ};
      bes = '{partial_be(), '1, '0, '1, partial_be(), '0, partial_be(), partial_be(), '0, '0};
      burst(lines, ops, bes, 0);

      set_ctrl(1, 1);
      quiet_read(l);
    end
    set_ctrl(1, 0);

    // read after write
    lines = '{l, l, line_of(1, 50, 1), line_of(1, 50, 1)};
    ops = '{OP_WRITE, OP_READ, OP_WRITE, OP_READ};
    bes = '{'1, '0, partial_be(), '0};
    burst(lines, ops, bes, 0);

    // pairs on one line
    pair(line_of(1, 51, 0), OP_READ, '0, 11, OP_READ, '0, 12);
    pair(line_of(1, 51, 1), OP_WRITE, '1, 11, OP_WRITE, '1, 12);
    pair(line_of(1, 51, 1), OP_WRITE, partial_be(), 11, OP_WRITE, '1, 12);
    pair(line_of(1, 51, 2), OP_WRITE, '1, 11, OP_WRITE, partial_be(), -12);
    pair(line_of(1, 51, 2), OP_WRITE, partial_be(), 11, OP_WRITE, partial_be(), -12);
    pair(line_of(1, 51, 3), OP_WRITE, '1, 11, OP_READ, '0, -12);
    pair(line_of(1, 51, 3), OP_WRITE, partial_be(), 11, OP_READ, '0, -12);
    set_ctrl(1, 1);
    pair(line_of(1, 51, 4), OP_READ, '0, 11, OP_READ, '0, 12);
    pair(line_of(1, 51, 5), OP_READ, '0, 11, OP_WRITE, partial_be(), -12);
    set_ctrl(1, 0);

    // one set back to back
    lines.delete();
    ops.delete();
    bes.delete();
    for (int i = 0; i < 32; i++) begin
      int kind = rng.below(4);
      lines.push_back(line_of(1, 50, rng.below(8)));
      ops.push_back(kind == 0 ? OP_READ : kind == 1 ? OP_READ : OP_WRITE);
      bes.push_back(kind == 2 ? '1 : kind == 3 ? partial_be() : '0);
    end
    burst(lines, ops, bes, 0);

    // opcode errors
    quiet(l, 2'b10, rng.line(), '1);
    quiet(line_of(1, 51, 3), 2'b11, '0, '0);

    // R4, full lines then partial ones
    warm(1, 60, 8, 16);
    for (int pass = 0; pass < 2; pass++) begin
      lines.delete();
      ops.delete();
      bes.delete();
      for (int j = 0; j < 64; j++) begin
        l = line_of(1, 60 + 4 * pass + j / 16, j % 16);
        if (shadow.find(l) != j % 16) fail("order: R4 lines are not in the expected ways");
        lines.push_back(l);
        ops.push_back(OP_WRITE);
        bes.push_back(pass == 0 ? '1 : partial_be());
      end
      burst(lines, ops, bes, 11);
    end

    // S4: sets 2k and 2k+1
    set_ctrl(1, 1);
    warm(1, 100, 2, 4);
    clear_events();
    lines = '{line_of(1, 100, 0), line_of(1, 101, 0)};
    ops = '{OP_READ, OP_READ};
    bes = '{'0, '0};
    burst(lines, ops, bes, 11);
    quiet_read(line_of(1, 100, 0));
    quiet_read(line_of(1, 101, 0));
    ops = '{OP_WRITE, OP_WRITE};
    bes = '{partial_be(), '1};
    burst(lines, ops, bes, 11);
    lines = '{line_of(1, 100, 1), line_of(1, 101, 1)};
    ops = '{OP_READ, OP_READ};
    bes = '{'0, '0};
    burst(lines, ops, bes, 11);
    quiet_read(line_of(1, 100, 0));
    quiet_read(line_of(1, 101, 0));
    check_events("state word");

    retire_table_full();
    for (int k = 0; k < 16; k++) woken_replay_hits(k);
    retire_every_entry();
  endtask

  // Ways 1 to 8 of set 19 fill the retire table, so way 9 is invalidated without being retired and takes a
  // line again, while the eight retired ways stay out of use. After a core reset, which empties the table,
  // ways 9 to 15 and 0 fill it, so that every way has been retired once.
  task automatic retire_table_full();
    int first[9] = '{1, 2, 3, 4, 5, 6, 7, 8, 9};
    int second[9] = '{9, 10, 11, 12, 13, 14, 15, 0, 1};
    retire_ways(19, first, 0);
    core_reset(20);
    wait_sweep();
    retire_ways(19, second, 3);
  endtask

  // Each table entry takes every way once: pass p retires ways p to p+7 of set 19 in order and only
  // invalidates way p+8, with a core reset to empty the table before each pass. Passes 1 and 9 are the
  // two of retire_table_full.
  task automatic retire_every_entry();
    for (int pass = 0; pass < 16; pass++) begin
      int ways[9];
      if (pass == 1 || pass == 9) continue;
      foreach (ways[i]) ways[i] = (pass + i) % 16;
      core_reset(20);
      wait_sweep();
      retire_ways(19, ways, (pass + 12) % 16);
    end
  endtask

  // the first eight ways are retired and the ninth only invalidated, each found by a read of the probe line
  task automatic retire_ways(int set, int ways[9], int probe);
    set_ctrl(1, 0);
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, set, i));
    latency_checks = 0;
    foreach (ways[i]) begin
      reg_write(REG_INJ_TAG, inj_tag(1, 1, set, ways[i], (5 * ways[i]) % 46, (5 * ways[i] + 17) % 46));
      if (i < 8) shadow.retire(set, ways[i]);
      else shadow.lose(set, ways[i]);
      quiet_read(line_of(1, set, probe));
    end
    reg_write(REG_INJ_TAG, 0);
    latency_checks = 1;
    reg_expect(REG_TAG_UE, 9, '1, "TAG_UE after nine double-bit entries");
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, set, i));
    for (int i = 15; i >= 0; i--) quiet_read(line_of(1, set, i));
  endtask

  // With the retire table full, a double-bit entry in way 0 of an empty set is only invalidated, and it stays
  // on until the request to the set has been answered. The install of its miss must pass way 0 over, so that
  // the woken replay hits. Misses to other sets hold queue entries 0 to k-1, so that the request takes entry k.
  task automatic woken_replay_hits(int k);
    bit [45:0] line = line_of(1, 210 + k, 0);
    bit [45:0] held[$];
    int ids[$];
    int id;
    int n = 0;
    int sent = u_mem.mrd_log.size();
    for (int i = 0; i < k; i++) begin
      held.push_back(line_of(6, 230 + i, k));
      u_mem.hold_line[held[i]] = 1;
      ids.push_back(u_mesh.send(address_of(held[i]), OP_READ, '0, '0));
    end
    while (u_mem.mrd_log.size() < sent + k) @(negedge clk);
    reg_write(REG_INJ_TAG, inj_tag(1, 1, 210 + k, 0, (3 * k) % 46, (3 * k + 11) % 46));
    id = u_mesh.send(address_of(line), OP_READ, '0, '0);
    while (!u_mesh.finished(id) && n < 3000) begin
      @(negedge clk);
      n++;
    end
    if (!u_mesh.finished(id))
      finish_run($sformatf("a request to line %h in queue entry %0d has had no response for 3000 cycles", line, k));
    reg_write(REG_INJ_TAG, 0);
    if (u_mem.mrd_count(line) != 1) fail($sformatf("line %h was read from memory %0d times", line, u_mem.mrd_count(line)));
    foreach (held[i]) u_mem.hold_line.delete(held[i]);
    wait_all(ids);
    idle(12);
  endtask

  // data errors and poison
  task automatic test_ecc_data();
    bit [45:0] h[16];
    bit [45:0] n[4];
    bit [45:0] p;
    bit [45:0] f;
    bit [31:0] ce;
    bit [31:0] ue;
    int way0;

    set_ctrl(1, 0);
    for (int i = 0; i < 16; i++) h[i] = line_of(1, 60, i);
    for (int i = 0; i < 8; i++) quiet_read(h[i]);
    reg_write(REG_LOG_CLEAR, 7);
    way0 = shadow.find(h[0]);

    // single-bit error in a home way
    reg_write(REG_INJ_DATA, inj_data(0, 0, 2, 17, 0));
    quiet_write(h[0]);
    reference.inject_single(h[0], 2, 17);
    reg_expect(REG_INJ_DATA, 0, 32'h1, "INJ_DATA arm after the home write");
    quiet_read(h[0]);
    reg_expect(REG_DATA_CE, 1, '1, "DATA_CE after one read");
    reg_expect(REG_DATA_UE, 0, '1, "DATA_UE after a corrected read");
    reg_expect(REG_DATA_FIRST, data_first(60, way0, 2, 0), 32'h1FFFF, "DATA_FIRST");
    quiet_read(h[0]);
    reg_expect(REG_DATA_CE, 2, '1, "DATA_CE after two reads");

    // raw-word merge of a home partial write
    quiet_write(h[0], 64'hFF);
    reg_expect(REG_DATA_CE, 3, '1, "DATA_CE after a partial write merged the word");
    quiet_read(h[0]);
    reg_expect(REG_DATA_CE, 3, '1, "DATA_CE after the merged line was read");

    // flip indices out of range
    reg_write(REG_INJ_DATA, inj_data(0, 1, 4, 100, 120));
    quiet_write(h[3]);
    reg_expect(REG_INJ_DATA, 0, 32'h1, "INJ_DATA arm after a write with indices out of range");
    quiet_read(h[3]);
    reg_expect(REG_DATA_CE, 3, '1, "DATA_CE after flips out of range");
    reg_expect(REG_DATA_UE, 0, '1, "DATA_UE after flips out of range");

    // double-bit errors, data and check bits
    reg_write(REG_INJ_DATA, inj_data(0, 1, 5, 3, 40));
    quiet_write(h[1]);
    reference.inject_double(h[1], 5, 3, 40);
    quiet_read(h[1]);
    reg_expect(REG_DATA_UE, 1, '1, "DATA_UE after a double-bit read");
    reg_expect(REG_DATA_FIRST, data_first(60, way0, 2, 0), 32'h1FFFF, "DATA_FIRST keeps the first error");
    reg_write(REG_INJ_DATA, inj_data(0, 1, 1, 65, 70));
    quiet_write(h[2]);
    reference.inject_double(h[2], 1, 65, 70);
    quiet_read(h[2]);
    reg_expect(REG_DATA_UE, 2, '1, "DATA_UE after a check-bit double error");

    // R10, partial writes
    quiet_write(h[1], 64'hFF);
    reg_expect(REG_DATA_UE, 3, '1, "DATA_UE after a partial write merged a double-bit word");
    quiet_read(h[1]);
    reg_expect(REG_DATA_UE, 4, '1, "DATA_UE after reading a poisoned word");
    quiet_write(h[2], 64'hFF << 8);
    quiet_read(h[2]);
    reg_expect(REG_DATA_UE, 5, '1, "DATA_UE after a partial write covered the double-bit word");

    // R10, eviction and refill
    for (int i = 8; i < 16; i++) quiet_read(h[i]);
    for (int i = 0; i < 16; i++) if (i != 1) quiet_read(h[i]);
    if (shadow.victim(60) != shadow.find(h[1])) fail("ecc_data: sequence does not make the poisoned line the victim");
    quiet_read(line_of(1, 60, 16));
    if (u_mem.wb_count(h[1]) != 1 || reference.memory_poison[h[1]] != 8'b0010_0000)
      fail("ecc_data: poisoned victim was not written back with wb_poison on word 5");
    reg_expect(REG_DATA_UE, 6, '1, "DATA_UE after the victim read");
    quiet_read(h[1]);
    reg_expect(REG_DATA_UE, 7, '1, "DATA_UE after reading the refilled poisoned line");

    // fill poison
    p = line_of(1, 61, 0);
    reference.set_memory(p, reference.initial_data(p), 8'b0100_0010);
    reg_read(REG_DATA_UE, ue);
    quiet_read(p);
    reg_expect(REG_DATA_UE, ue + 2, '1, "DATA_UE after reading a line filled with two poisoned words");
    quiet_write(p);
    quiet_read(p);

    // single-bit error on an install
    f = line_of(1, 61, 1);
    reg_read(REG_DATA_CE, ce);
    reg_write(REG_INJ_DATA, inj_data(0, 0, 7, 63, 0));
    reference.inject_single(f, 7, 63);
    quiet_read(f);
    reg_expect(REG_DATA_CE, ce + 1, '1, "DATA_CE after reading a line installed with an error");

    // single-bit error in a near copy
    set_ctrl(1, 1);
    for (int i = 0; i < 4; i++) begin
      n[i] = line_of(1, 62, i);
      quiet_read(n[i]);
    end
    quiet_read(n[0]);
    reg_read(REG_NEAR_CE, ce);
    reg_write(REG_INJ_DATA, inj_data(1, 0, 3, 9, 0));
    quiet_write(n[0]);
    reg_expect(REG_INJ_DATA, 0, 32'h1, "INJ_DATA arm after the near write");
    quiet_read(n[0]);
    reg_expect(REG_NEAR_CE, ce + 1, '1, "NEAR_CE after a corrected near read");
    reg_expect(REG_NEAR_FIRST, near_first(62, 3, 0), 32'h1E1FF, "NEAR_FIRST");

    // S2 and S3: near merge of a corrected word
    reg_read(REG_NEAR_CE, ce);
    quiet_write(n[0], 64'hFF);
    reg_expect(REG_NEAR_CE, ce + 1, '1, "NEAR_CE after the merge read of the near copy");
    quiet_read(n[0]);
    reg_expect(REG_NEAR_CE, ce + 1, '1, "NEAR_CE after the merged near line was read");
    quiet_read(n[1]);
    reg_read(REG_DATA_CE, ce);
    quiet_read(n[0]);
    reg_expect(REG_DATA_CE, ce, '1, "DATA_CE after reading the near line written home");

    // double-bit error in a dirty near line
    quiet_read(n[2]);
    reg_read(REG_NEAR_UE, ue);
    reg_write(REG_INJ_DATA, inj_data(1, 1, 6, 0, 71));
    quiet_write(n[2]);
    reference.inject_double(n[2], 6, 0, 71);
    quiet_read(n[2]);
    reg_expect(REG_NEAR_UE, ue + 1, '1, "NEAR_UE after a double-bit near read");
    quiet_read(n[3]);
    reg_expect(REG_NEAR_UE, ue + 2, '1, "NEAR_UE after the dirty near line was read for its writeback");
    reg_read(REG_DATA_UE, ue);
    quiet_read(n[2]);
    reg_expect(REG_DATA_UE, ue + 1, '1, "DATA_UE after reading the poisoned line at home");
    reg_read(REG_NEAR_UE, ue);
    quiet_read(n[2]);
    reg_expect(REG_NEAR_UE, ue + 1, '1, "NEAR_UE after reading the copy of a poisoned line");

    // every index of every word, single and double, in each quadrant
    set_ctrl(1, 0);
    for (int set = 70; set < 74; set++)
      for (int i = 0; i < 16; i++) begin
        quiet_read(line_of(1, set, i));
        if (shadow.find(line_of(1, set, i)) != i) fail($sformatf("ecc_data: line %h is not in way %0d", line_of(1, set, i), i));
      end
    flip_sweep();
    syndrome_pairs();

    // a double flip with equal indices leaves the word unchanged
    for (int q = 0; q < 4; q++) begin
      flip_t same[$];
      flip_t f;
      f.word = 2 * q + 1;
      f.double_bit = 1;
      f.bit0 = (23 * q + 6) % 72;
      f.bit1 = f.bit0;
      same.push_back(f);
      flip_batch(q, same);
    end

    // fill poison through each fill buffer entry that waiting misses can reach
    reg_read(REG_DATA_UE, ue);
    for (int k = 0; k < 16; k++) poison_behind_misses(k);
    reg_expect(REG_DATA_UE, ue + 32, '1, "DATA_UE after poisoned fills through 16 fill buffer entries");

    // full-line writes over words with an error, from every queue entry
    for (int k = 0; k < 16; k++) quiet_read(line_of(1, 64, k));
    reg_read(REG_DATA_CE, ce);
    for (int k = 0; k < 16; k++) full_write_behind_misses(line_of(1, 64, k), k);
    reg_expect(REG_DATA_CE, ce, '1, "DATA_CE after full-line writes, which read nothing");

    reg_write(REG_LOG_CLEAR, 7);
    reg_expect(REG_DATA_CE, 0, '1, "DATA_CE after LOG_CLEAR");
    reg_expect(REG_DATA_UE, 0, '1, "DATA_UE after LOG_CLEAR");
    reg_expect(REG_DATA_FIRST, 0, 32'h1, "DATA_FIRST after LOG_CLEAR");
    reg_expect(REG_NEAR_CE, 0, '1, "NEAR_CE after LOG_CLEAR");
    reg_expect(REG_NEAR_UE, 0, '1, "NEAR_UE after LOG_CLEAR");
    reg_expect(REG_NEAR_FIRST, 0, 32'h1, "NEAR_FIRST after LOG_CLEAR");
  endtask

  // Every index of every word is flipped alone, as the first flip of a double and as the second one.
  // The second index 7 * index + 1 gives 62 of the 126 syndromes of a double, against 24 to 55 for a
  // fixed offset, so more of the correction compares meet a syndrome one bit away from their column.
  // The quadrant turns with the index, so that each quadrant takes every index of every word as one of
  // the three kinds. The injected lines are read back in batches of sixteen.
  task automatic flip_sweep();
    flip_t plan[4][$];
    flip_t f;
    for (int word = 0; word < 8; word++)
      for (int index = 0; index < 72; index++) begin
        f.word = word;
        f.bit0 = index;
        f.double_bit = 0;
        f.bit1 = 0;
        plan[(index + word) % 4].push_back(f);
        f.double_bit = 1;
        f.bit1 = (7 * index + 1) % 72;
        plan[(index + word + 2) % 4].push_back(f);
      end
    for (int q = 0; q < 4; q++)
      while (plan[q].size() > 0) begin
        flip_t batch[$];
        while (batch.size() < 16 && plan[q].size() > 0) batch.push_back(plan[q].pop_front());
        flip_batch(q, batch);
      end
  endtask

  // Quadrant q takes a batch in lines of its home ways in sets 70 to 73. Index 4 stands for the near way,
  // which takes it in the near copies of line 0 of sets 56 to 71.
  // Word 0 takes every index paired with every check bit as a double flip, so that each syndrome is one
  // bit away from a column of the code and must still read as uncorrectable. The pairs are spread over
  // the four quadrants.
  task automatic syndrome_pairs();
    flip_t plan[4][$];
    flip_t f;
    int n = 0;
    f.word = 0;
    f.double_bit = 1;
    for (int index = 0; index < 72; index++)
      for (int check = 64; check < 72; check++)
        if (index != check) begin
          f.bit0 = index;
          f.bit1 = check;
          plan[n % 4].push_back(f);
          n++;
        end
    for (int q = 0; q < 4; q++)
      while (plan[q].size() > 0) begin
        flip_t batch[$];
        while (batch.size() < 16 && plan[q].size() > 0) batch.push_back(plan[q].pop_front());
        flip_batch(q, batch);
      end
  endtask

  task automatic flip_batch(int q, flip_t batch[$]);
    bit near = q == 4;
    bit [45:0] lines[$];
    bit [1:0] ops[$];
    bit [63:0] bes[$];
    bit [31:0] first = 0;
    string where = near ? "the near way" : $sformatf("quadrant %0d", q);
    int singles = 0;
    int doubles = 0;
    int id;
    int cycles;

    reg_write(REG_LOG_CLEAR, near ? 4 : 2);
    foreach (batch[i]) begin
      int set = near ? 56 + i : 70 + i / 4;
      int way = 4 * q + i % 4;
      bit [45:0] line = near ? line_of(1, set, 0) : line_of(1, set, way);
      bit effect = !batch[i].double_bit || batch[i].bit0 != batch[i].bit1;
      reg_write(REG_INJ_DATA, inj_data(near, batch[i].double_bit, batch[i].word, batch[i].bit0, batch[i].bit1));
      reference.set_near(line, shadow.has_near(line));
      void'(shadow.access(line, OP_WRITE));
      id = u_mesh.send(address_of(line), OP_WRITE, rng.line(), '1);
      u_mesh.expect_latency(id, 11);
      u_mesh.wait_response(id, cycles);
      if (batch[i].double_bit && effect) reference.inject_double(line, batch[i].word, batch[i].bit0, batch[i].bit1);
      else if (effect) reference.inject_single(line, batch[i].word, batch[i].bit0);
      if (effect && first == 0)
        first = near ? near_first(set, batch[i].word, batch[i].double_bit) : data_first(set, way, batch[i].word, batch[i].double_bit);
      singles += int'(effect && !batch[i].double_bit);
      doubles += int'(effect && batch[i].double_bit);
      lines.push_back(line);
      ops.push_back(OP_READ);
      bes.push_back('0);
    end
    burst(lines, ops, bes, 11);
    reg_expect(near ? REG_NEAR_CE : REG_DATA_CE, singles, '1, $sformatf("corrected count after %0d single flips in %s", singles, where));
    reg_expect(near ? REG_NEAR_UE : REG_DATA_UE, doubles, '1, $sformatf("uncorrectable count after %0d double flips in %s", doubles, where));
    reg_expect(near ? REG_NEAR_FIRST : REG_DATA_FIRST, first, near ? 32'h1E1FF : 32'h1FFFF, $sformatf("first error after flips in %s", where));
  endtask

  // A full-line write stores a single-bit error in its line, then a second one is queued behind misses that
  // wait for their fills, so that it takes queue entry k. It must not read the line.
  task automatic full_write_behind_misses(bit [45:0] line, int k);
    int ids[$];
    int n = 0;
    reg_write(REG_INJ_DATA, inj_data(0, 0, k % 8, (5 * k) % 64, 0));
    quiet_write(line);
    reference.inject_single(line, k % 8, (5 * k) % 64);

    u_mem.hold_fills = 1;
    for (int i = 0; i < k; i++) ids.push_back(u_mesh.send(address_of(line_of(4, 160 + i, k)), OP_READ, '0, '0));
    while (u_mesh.queue.size() > 0 || u_mesh.presenting) @(negedge clk);
    idle(4);
    void'(shadow.access(line, OP_WRITE));
    ids.push_back(u_mesh.send(address_of(line), OP_WRITE, rng.line(), '1));
    while (!u_mesh.finished(ids[k]) && n < 200) begin
      @(negedge clk);
      n++;
    end
    u_mem.hold_fills = 0;
    wait_all(ids);
    idle(12);
  endtask

  // The fills of k misses are held, so that the poisoned line, with one poisoned word in each beat, takes
  // fill buffer entry k.
  task automatic poison_behind_misses(int k);
    bit [45:0] poisoned = line_of(1, 68, k);
    bit [45:0] held[$];
    int ids[$];
    int sent = u_mem.mrd_log.size();
    for (int i = 0; i < k; i++) begin
      held.push_back(line_of(4, 180 + i, k));
      u_mem.hold_line[held[i]] = 1;
      ids.push_back(u_mesh.send(address_of(held[i]), OP_READ, '0, '0));
    end
    while (u_mem.mrd_log.size() < sent + k) @(negedge clk);
    reference.set_memory(poisoned, reference.initial_data(poisoned), (8'h01 << (k % 4)) | (8'h10 << ((k + 1) % 4)));
    quiet_read(poisoned);
    foreach (held[i]) u_mem.hold_line.delete(held[i]);
    wait_all(ids);
    idle(12);
  endtask

  // responses of single requests, for checks made apart from the reference model
  bit [511:0] answer_data[int];
  bit [1:0] answer_status[int];

  always @(posedge clk)
    if (rst_n && rsp_valid === 1'b1) begin
      answer_data[int'(rsp_id)] = rsp_data;
      answer_status[int'(rsp_id)] = rsp_status;
    end

  // A single-bit error is stored in one home way of each quadrant, then a partial write to that word leaves
  // the flipped bit's byte unwritten. The merge must take the corrected word, so that two reads of the whole
  // line return the old bytes without the flip beside the new ones and log no error.
  task automatic test_eco_merge();
    int words[4] = '{1, 6, 3, 4};
    int flips[4] = '{17, 63, 0, 42};
    int set = 80;

    set_ctrl(1, 0);
    for (int i = 0; i < 16; i++) begin
      quiet_read(line_of(1, set, i));
      if (shadow.find(line_of(1, set, i)) != i) fail($sformatf("eco_merge: line %h is not in way %0d", line_of(1, set, i), i));
    end

    for (int q = 0; q < 4; q++) begin
      int way;
      int word;
      int flip;
      int flip_byte;
      bit [45:0] line;
      bit [511:0] old_data;
      bit [511:0] new_data;
      bit [511:0] expected;
      bit [63:0] be;

      way = 5 * q;
      word = words[q];
      flip = flips[q];
      flip_byte = 8 * word + flip / 8;
      line = line_of(1, set, way);
      old_data = rng.line();
      new_data = rng.line();

      case (q)
        0: be = 64'h1 << (flip_byte + 1);
        1: be = ~(64'h1 << flip_byte);
        2: be = (64'hFF << (8 * word)) & ~(64'h1 << flip_byte);
        default: be = (partial_be() | (64'h1 << (8 * word + (flip / 8 + 3) % 8))) & ~(64'h1 << flip_byte);
      endcase
      for (int b = 0; b < 64; b++) expected[8*b +: 8] = be[b] ? new_data[8*b +: 8] : old_data[8*b +: 8];

      // single-bit error on a full-line write
      reg_write(REG_INJ_DATA, inj_data(0, 0, word, flip, 0));
      quiet(line, OP_WRITE, old_data, '1);
      reference.inject_single(line, word, flip);
      reg_expect(REG_INJ_DATA, 0, 32'h1, $sformatf("eco_merge: INJ_DATA arm after the write to quadrant %0d", q));

      // the merge read finds and corrects it
      reg_write(REG_LOG_CLEAR, 2);
      quiet(line, OP_WRITE, new_data, be);
      reg_expect(REG_DATA_CE, 1, '1, $sformatf("eco_merge: DATA_CE after the partial write in quadrant %0d", q));
      reg_expect(REG_DATA_FIRST, data_first(set, way, word, 0), 32'h1FFFF,
                 $sformatf("eco_merge: DATA_FIRST after the partial write in quadrant %0d", q));

      for (int read = 1; read <= 2; read++) begin
        quiet_read(line);
        if (!answer_data.exists(last_id)) begin
          fail($sformatf("eco_merge: quadrant %0d read %0d has no recorded response", q, read));
          continue;
        end
        if (answer_status[last_id] != STATUS_OK)
          fail($sformatf("eco_merge: quadrant %0d read %0d answered status %0d", q, read, answer_status[last_id]));
        for (int w = 0; w < 8; w++)
          if (answer_data[last_id][64*w +: 64] != expected[64*w +: 64])
            fail($sformatf("eco_merge: quadrant %0d way %0d word %0d read %0d returns %h, expected %h", q, way, w, read,
                           answer_data[last_id][64*w +: 64], expected[64*w +: 64]));
        reg_expect(REG_DATA_CE, 1, '1, $sformatf("eco_merge: DATA_CE after read %0d of the merged line in quadrant %0d", read, q));
        reg_expect(REG_DATA_UE, 0, '1, $sformatf("eco_merge: DATA_UE after read %0d of the merged line in quadrant %0d", read, q));
      end
    end
  endtask

  // tag errors
  task automatic test_ecc_tag();
    bit [45:0] t[7];
    bit [45:0] u[5];
    bit [45:0] v[4];
    bit [31:0] count;
    bit [31:0] ue;
    bit [31:0] hard;
    int ids[$];
    int way;

    set_ctrl(1, 0);
    for (int i = 0; i < 7; i++) t[i] = line_of(1, 90, i);
    for (int i = 0; i < 6; i++) quiet_read(t[i]);
    reg_write(REG_LOG_CLEAR, 1);

    // R8: stuck bit in set 90, way 3
    reg_write(REG_INJ_TAG, inj_tag(1, 0, 90, 3, 5, 0));
    latency_checks = 0;
    for (int i = 0; i < 6; i++) begin
      quiet_read(t[i]);
      check_status("stuck tag bit");
    end
    quiet_write(t[3]);
    quiet_read(t[6]);
    check_status("stuck tag bit, miss");
    latency_checks = 1;

    // one count per lookup or install: six reads, a write, and a miss with its install and replay.
    reg_expect(REG_TAG_CE, 10, '1, "TAG_CE after single requests to the set with a stuck bit");
    reg_expect(REG_TAG_HARD, 0, '1, "TAG_HARD after single requests to the set with a stuck bit");

    // the replay after the scrub compares against the held row even when an install to another set comes first
    for (int lead = -2; lead < 4; lead++) lookup_behind_install(t[lead + 2], line_of(1, 106, lead + 2), lead);
    reg_expect(REG_TAG_CE, 16, '1, "TAG_CE after single reads of the set, each behind an install");
    reg_expect(REG_TAG_HARD, 0, '1, "TAG_HARD after single reads of the set, each behind an install");

    // the held row is released by the replay from every queue entry, so the next lookup meets the stuck bit again
    for (int k = 0; k < 16; k++) stuck_read_from_entry(t[k % 6], k);
    reg_expect(REG_TAG_CE, 48, '1, "TAG_CE after reads of the set from every queue entry, each followed by a single read");
    reg_expect(REG_TAG_HARD, 0, '1, "TAG_HARD after reads of the set from every queue entry");

    // burst to the set and others
    ids.delete();
    for (int i = 0; i < 40; i++) begin
      bit [45:0] line = (i % 2) ? t[rng.below(7)] : line_of(1, 93 + rng.below(3), rng.below(4));
      bit [1:0] op = rng.chance(50) ? OP_READ : OP_WRITE;
      ids.push_back(u_mesh.send(address_of(line), op, rng.line(), op == OP_READ ? '0 : partial_be()));
    end
    u_mesh.drain(3000);
    reg_read(REG_TAG_CE, count);
    if (count == 0) fail("TAG_CE did not count the stuck bit");
    reg_expect(REG_TAG_UE, 0, '1, "TAG_UE with a single stuck bit");
    reg_expect(REG_TAG_FIRST, tag_first(90, 3, 0), 32'h3FFF, "TAG_FIRST for the stuck bit");
    reg_read(REG_TAG_HARD, hard);
    $display("ecc_tag: stuck bit counted %0d corrected and %0d hard errors", count, hard);
    reg_write(REG_INJ_TAG, 0);
    reg_read(REG_TAG_CE, count);
    quiet_read(t[0]);
    reg_expect(REG_TAG_CE, count, '1, "TAG_CE after the stuck bit was removed");

    // flips outside the code
    reg_write(REG_INJ_TAG, inj_tag(1, 1, 90, 0, 46, 47));
    quiet_read(t[0]);
    quiet_read(t[1]);
    reg_expect(REG_TAG_CE, count, '1, "TAG_CE with flips outside the code");
    reg_expect(REG_TAG_UE, 0, '1, "TAG_UE with flips outside the code");
    reg_write(REG_INJ_TAG, 0);

    // a stuck bit in each way, counted and logged with its way
    latency_checks = 0;
    for (int way = 0; way < 16; way++) begin
      reg_write(REG_LOG_CLEAR, 1);
      reg_write(REG_INJ_TAG, inj_tag(1, 0, 90, way, (7 * way + 3) % 46, 0));
      quiet_read(t[way % 7]);
      reg_write(REG_INJ_TAG, 0);
      reg_expect(REG_TAG_CE, 1, '1, $sformatf("TAG_CE after a read of the set with a stuck bit in way %0d", way));
      reg_expect(REG_TAG_FIRST, tag_first(90, way, 0), 32'h3FFF, $sformatf("TAG_FIRST for a stuck bit in way %0d", way));
    end
    latency_checks = 1;

    // R9: uncorrectable entry of the near line, the last line read from memory, which is read again
    set_ctrl(1, 1);
    for (int i = 0; i < 5; i++) u[i] = line_of(1, 91, i);
    for (int i = 1; i < 4; i++) quiet_read(u[i]);
    quiet_read(u[0]);
    quiet_read(u[0]);
    way = shadow.find(u[0]);
    reg_write(REG_LOG_CLEAR, 1);
    reg_write(REG_INJ_TAG, inj_tag(1, 1, 91, way, 2, 9));
    shadow.retire(91, way);
    latency_checks = 0;
    quiet_read(u[0]);
    latency_checks = 1;
    reg_read(REG_TAG_UE, ue);
    if (ue != 1) fail($sformatf("TAG_UE reads %0d after one double-bit entry", ue));
    reg_expect(REG_TAG_FIRST, tag_first(91, way, 1), 32'h3FFF, "TAG_FIRST for the double-bit entry");
    quiet_read(u[4]);
    quiet_read(u[4]);
    quiet_write(u[4]);
    quiet_read(u[4]);
    for (int i = 1; i < 4; i++) quiet_read(u[i]);
    quiet_read(u[0]);
    quiet_read(u[0]);
    reg_expect(REG_TAG_UE, ue, '1, "TAG_UE after more reads of a retired entry");
    reg_write(REG_INJ_TAG, 0);

    // S5: two stuck bits under a write
    for (int i = 0; i < 4; i++) begin
      v[i] = line_of(1, 92, i);
      quiet_read(v[i]);
    end
    reg_write(REG_INJ_TAG, inj_tag(1, 1, 92, shadow.find(v[2]), 20, 30));
    shadow.retire(92, shadow.find(v[2]));
    latency_checks = 0;
    quiet_write(v[2], partial_be());
    latency_checks = 1;
    reg_expect(REG_TAG_UE, ue + 1, '1, "TAG_UE after a second double-bit entry");
    reg_expect(REG_TAG_FIRST, tag_first(91, way, 1), 32'h3FFF, "TAG_FIRST keeps the first error");
    quiet_read(v[2]);
    quiet_read(v[1]);
    reg_write(REG_INJ_TAG, 0);
    reg_read(REG_TAG_HARD, hard);
    $display("ecc_tag: TAG_HARD reads %0d", hard);

    // an install between the scrub and the replay, the fill released at several points before the write
    set_ctrl(1, 0);
    for (int lead = -2; lead < 4; lead++) install_behind_scrub(98 + lead, lead);
    // The held set's compare sees each of its bits as 1 and as 0 while an install lands. The retire table
    // is full by now, so these use a single stuck bit, which leaves way 10 in use.
    for (int lead = -2; lead < 2; lead++) install_behind_scrub(157 - lead, lead, 0);

    // Each code bit is the second flip of a double-bit entry, on its own (set, way). The retire table is
    // full, so the entry is invalidated and its line lost, and every other line of the set must still hit.
    for (int set = 102; set < 105; set++)
      for (int i = 0; i < 16; i++) quiet_read(line_of(1, set, i));
    quiet_read(line_of(1, 105, 0));
    latency_checks = 0;
    for (int position = 0; position < 46; position++) begin
      int set = 102 + position / 15;
      int way = 1 + position % 15;
      reg_write(REG_LOG_CLEAR, 1);
      reg_write(REG_INJ_TAG, inj_tag(1, 1, set, way, (position + 17) % 46, position));
      shadow.lose(set, way);
      quiet_read(line_of(1, set, 0));
      reg_write(REG_INJ_TAG, 0);
      reg_expect(REG_TAG_UE, 1, '1, $sformatf("TAG_UE after a double-bit entry in way %0d of set %0d", way, set));
      reg_expect(REG_TAG_FIRST, tag_first(set, way, 1), 32'h3FFF, $sformatf("TAG_FIRST after a double-bit entry in way %0d", way));
      resident_hits(set);
    end
    latency_checks = 1;
    reg_expect(REG_TAG_CE, 0, '1, "TAG_CE after double-bit entries on every code bit");
    reg_expect(REG_TAG_HARD, 0, '1, "TAG_HARD after double-bit entries on every code bit");

    // The retire table filled up before these entries, so each was invalidated and none retired. Way 1 of
    // set 105, the last one, must take a line again, and all sixteen lines of the set must then hit.
    for (int i = 1; i < 16; i++) quiet_read(line_of(1, 105, i));
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, 105, i));

    stuck_entry_full_table();
    stuck_entry_busy_set();
  endtask

  // After a core reset, eight double-bit entries in sets 0 to 112 fill the retire table. A double-bit entry
  // is then left on in a full set, so that every read of the set finds it again and only invalidates it.
  // A miss to the set must be filled into another way, and later hits and misses to the set must complete.
  task automatic stuck_entry_full_table();
    bit [45:0] lost;
    bit [31:0] ue;
    int set = 200;
    int way;
    int bit0;

    core_reset(20);
    wait_sweep();
    set_ctrl(1, 0);

    // the retire table filled
    latency_checks = 0;
    for (int i = 0; i < 8; i++) begin
      way = rng.below(16);
      bit0 = rng.below(46);
      reg_write(REG_INJ_TAG, inj_tag(1, 1, 16 * i, way, bit0, (bit0 + 1 + rng.below(45)) % 46));
      shadow.retire(16 * i, way);
      quiet_read(line_of(1, 16 * i, 0));
    end
    reg_write(REG_INJ_TAG, 0);
    latency_checks = 1;
    reg_expect(REG_TAG_UE, 8, '1, "TAG_UE after eight double-bit entries in sets 0 to 112");

    // a full set, then a stuck double-bit entry in it
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, set, i));
    way = rng.below(16);
    bit0 = rng.below(46);
    lost = shadow.line_at(set, way);
    reg_write(REG_INJ_TAG, inj_tag(1, 1, set, way, bit0, (bit0 + 1 + rng.below(45)) % 46));
    shadow.stick(set, way, 1);
    latency_checks = 0;
    quiet_read(line_of(1, set, 16));
    reg_read(REG_TAG_UE, ue);
    if (ue <= 8) fail($sformatf("TAG_UE reads %0d with a stuck double-bit entry in way %0d of set %0d", ue, way, set));

    // hits and misses to the set with the entry still stuck
    quiet_read(lost);
    for (int i = 0; i < 17; i++) quiet_read(line_of(1, set, i));
    quiet_read(line_of(1, set, 17));
    reg_write(REG_INJ_TAG, 0);
    shadow.stick(set, way, 0);
    latency_checks = 1;

    // the way takes a line again
    quiet_read(line_of(1, set, 18));
    if (shadow.find(line_of(1, set, 18)) != way) fail($sformatf("ecc_tag: line %h is not in way %0d", line_of(1, set, 18), way));
    resident_hits(set);
  endtask

  // With the retire table full, a double-bit entry is left on in a full set of dirty lines, and a miss to
  // the set is sent while reads of the set's other lines go on, one every second cycle in the first case.
  // Those reads find the entry before the miss's install does, so the install takes its row from their
  // scrub. The miss must be answered while the stream goes on, from one memory read. Its install must
  // write a line of the set back, since only the stuck way is invalid, so the line did not land there.
  // The cases vary the fill latency and the spacing of the stream.
  task automatic stuck_entry_busy_set();
    int latencies[6] = '{24, 1, 9, 17, 32, 40};
    int spacings[3] = '{2, 1, 3};
    int bit0;
    int way;
    int set;
    int ids[$];
    int n;
    int next;
    int wb_before;
    bit written_back;
    bit [45:0] miss_line;
    bit [45:0] others[$];
    bit [31:0] ue_before;
    bit [31:0] ue;

    core_reset(20);
    wait_sweep();
    set_ctrl(1, 0);

    // the retire table filled
    latency_checks = 0;
    for (int i = 0; i < 8; i++) begin
      way = rng.below(16);
      bit0 = rng.below(46);
      reg_write(REG_INJ_TAG, inj_tag(1, 1, 16 * i, way, bit0, (bit0 + 1 + rng.below(45)) % 46));
      shadow.retire(16 * i, way);
      quiet_read(line_of(1, 16 * i, 0));
    end
    reg_write(REG_INJ_TAG, 0);
    reg_expect(REG_TAG_UE, 8, '1, "TAG_UE after eight double-bit entries in sets 0 to 112");

    set = 113;
    foreach (latencies[l])
      foreach (spacings[g]) begin
        // dirty line i of the set in way i, then way w stuck
        for (int i = 0; i < 16; i++) quiet_write(line_of(2, set, i));
        way = rng.below(16);
        bit0 = rng.below(46);
        others.delete();
        for (int w = 0; w < 16; w++)
          if (w != way) others.push_back(shadow.line_at(set, w));
        reg_write(REG_INJ_TAG, inj_tag(1, 1, set, way, bit0, (bit0 + 1 + rng.below(45)) % 46));
        shadow.stick(set, way, 1);
        reg_read(REG_TAG_UE, ue_before);

        // the miss, and the stream behind it until the miss is answered or 4000 cycles have passed
        u_mem.fill_delay_min = latencies[l];
        u_mem.fill_delay_max = latencies[l];
        miss_line = line_of(2, set, 16);
        ids.delete();
        wb_before = u_mem.wb_log.size();
        void'(shadow.access(miss_line, OP_READ));
        ids.push_back(u_mesh.send(address_of(miss_line), OP_READ, '0, '0));
        n = 0;
        next = 0;
        while (!u_mesh.finished(ids[0]) && n < 4000) begin
          if (n % spacings[g] == 0 && u_mesh.queue.size() == 0) begin
            void'(shadow.access(others[next], OP_READ));
            ids.push_back(u_mesh.send(address_of(others[next]), OP_READ, '0, '0));
            next = (next + 1) % others.size();
          end
          @(negedge clk);
          n++;
        end
        if (!u_mesh.finished(ids[0]))
          fail($sformatf("ecc_tag: miss to line %h with way %0d of set %0d stuck, fill latency %0d, a read every %0d cycles: no response in %0d cycles of reads to the set",
                         miss_line, way, set, latencies[l], spacings[g], n));
        wait_all(ids);
        idle(12);
        if (u_mem.mrd_count(miss_line) != 1)
          fail($sformatf("ecc_tag: line %h read from memory %0d times with way %0d of set %0d stuck", miss_line,
                         u_mem.mrd_count(miss_line), way, set));
        reg_read(REG_TAG_UE, ue);
        if (ue <= ue_before) fail($sformatf("TAG_UE reads %0d with a stuck double-bit entry in way %0d of set %0d", ue, way, set));
        written_back = 0;
        for (int i = wb_before; i < u_mem.wb_log.size(); i++)
          written_back |= u_mem.wb_log[i][7:0] == 8'(set);
        if (!written_back)
          fail($sformatf("ecc_tag: the miss to line %h wrote no line of set %0d back, so it took the stuck way %0d",
                         miss_line, set, way));

        reg_write(REG_INJ_TAG, 0);
        shadow.stick(set, way, 0);
        set++;
      end
    u_mem.fill_delay_min = 6;
    u_mem.fill_delay_max = 6;
    latency_checks = 1;
  endtask

  // every line that the placement model holds in the set, read back to back, must hit
  task automatic resident_hits(int set);
    bit [45:0] lines[$];
    bit [1:0] ops[$];
    bit [63:0] bes[$];
    int reads[$];
    for (int way = 0; way < 16; way++)
      if (shadow.valid[set][way] && !shadow.retired[set][way]) begin
        lines.push_back(shadow.line_at(set, way));
        ops.push_back(OP_READ);
        bes.push_back('0);
        reads.push_back(u_mem.mrd_count(shadow.line_at(set, way)));
      end
    burst(lines, ops, bes, 0);
    foreach (lines[i])
      if (u_mem.mrd_count(lines[i]) != reads[i]) fail($sformatf("line %h of set %0d was read from memory again", lines[i], set));
  endtask

  // A read of the set with a stuck bit, with the fill of a miss to another set released around it
  task automatic lookup_behind_install(bit [45:0] probe, bit [45:0] fill_line, int lead);
    int ids[$];
    u_mem.hold_fills = 1;
    void'(shadow.access(fill_line, OP_READ));
    ids.push_back(u_mesh.send(address_of(fill_line), OP_READ, '0, '0));
    while (u_mem.mrd_count(fill_line) == 0) @(negedge clk);
    idle(u_mem.fill_delay_max + 2);
    void'(shadow.access(probe, OP_READ));
    if (lead < 0) begin
      ids.push_back(u_mesh.send(address_of(probe), OP_READ, '0, '0));
      idle(-lead);
      u_mem.hold_fills = 0;
    end else begin
      u_mem.hold_fills = 0;
      idle(lead);
      ids.push_back(u_mesh.send(address_of(probe), OP_READ, '0, '0));
    end
    wait_all(ids);
    idle(12);
  endtask

  // Misses to other sets wait for their fills in queue entries 0 to k-1, so that a read of the set with the
  // stuck bit takes entry k. A single read of the set follows once the misses are done.
  task automatic stuck_read_from_entry(bit [45:0] probe, int k);
    int ids[$];
    int n = 0;
    u_mem.hold_fills = 1;
    for (int i = 0; i < k; i++) begin
      bit [45:0] line = line_of(6, 160 + i, k);
      void'(shadow.access(line, OP_READ));
      ids.push_back(u_mesh.send(address_of(line), OP_READ, '0, '0));
    end
    while (u_mesh.queue.size() > 0 || u_mesh.presenting) @(negedge clk);
    idle(4);
    void'(shadow.access(probe, OP_READ));
    ids.push_back(u_mesh.send(address_of(probe), OP_READ, '0, '0));
    while (!u_mesh.finished(ids[k]) && n < 200) begin
      @(negedge clk);
      n++;
    end
    u_mem.hold_fills = 0;
    wait_all(ids);
    idle(12);
    latency_checks = 0;
    quiet_read(probe);
    latency_checks = 1;
  endtask

  // The replay after a scrub compares against the held row, which must follow an install that commits
  // before the replay. The install evicts the line that the squashed write hits.
  task automatic install_behind_scrub(int set, int lead, bit double_bit = 1);
    bit [45:0] fill_line = line_of(1, set, 16);
    bit [45:0] written;
    int ids[$];
    int victim_way = 5;
    int stuck_way = 10;

    for (int i = 0; i < 16; i++) quiet_read(line_of(1, set, i));
    written = line_of(1, set, victim_way);
    quiet_write(written);
    for (int k = 1; k < 16; k *= 2) quiet_read(shadow.line_at(set, victim_way ^ k));
    if (shadow.victim(set) != victim_way) fail($sformatf("ecc_tag: way %0d of set %0d is not the victim", victim_way, set));

    // a miss waits for its fill, then a partial write finds the stuck entry
    u_mem.hold_fills = 1;
    ids.delete();
    ids.push_back(u_mesh.send(address_of(fill_line), OP_READ, '0, '0));
    while (u_mem.mrd_count(fill_line) == 0) @(negedge clk);
    idle(u_mem.fill_delay_max + 2);
    reg_write(REG_INJ_TAG, inj_tag(1, double_bit, set, stuck_way, 7, 29));
    if (lead < 0) begin
      ids.push_back(u_mesh.send(address_of(written), OP_WRITE, rng.line(), partial_be()));
      idle(-lead);
      u_mem.hold_fills = 0;
    end else begin
      u_mem.hold_fills = 0;
      idle(lead);
      ids.push_back(u_mesh.send(address_of(written), OP_WRITE, rng.line(), partial_be()));
    end
    wait_all(ids);
    reg_write(REG_INJ_TAG, 0);

    // both lines read back
    ids.delete();
    ids.push_back(u_mesh.send(address_of(written), OP_READ, '0, '0));
    ids.push_back(u_mesh.send(address_of(fill_line), OP_READ, '0, '0));
    wait_all(ids);
    idle(20);
  endtask

  // Every set is filled with sixteen lines of scattered tags, and the line of way k = set % 16 is written
  // on its miss. Hits on ways k^1, k^2, k^4 and k^8 make way k the victim, so a dirty row that takes another
  // set's bits loses the bit of its own written line. Sixteen more misses then evict every way once while
  // it is clean. Exactly the written lines must come back as writebacks.
  task automatic dirty_rows();
    bit [45:0] expected[$];
    int ids[$];
    int wb_before = u_mem.wb_log.size();
    bit [15:0] evicted[256];
    set_ctrl(1, 0);
    foreach (evicted[set]) evicted[set] = '0;
    for (int step = 0; step < 37; step++) begin
      ids.delete();
      for (int set = 0; set < 256; set++) begin
        int k = set % 16;
        bit [45:0] line;
        bit write = step == k;
        llc_outcome outcome;
        if (step < 16) line = scattered(set, step);
        else if (step < 20) line = scattered(set, k ^ (1 << (step - 16)));
        else line = scattered(set, step - 4);
        if (step == 20 && shadow.victim(set) != k) fail($sformatf("dirty rows: way %0d of set %0d is not the victim", k, set));
        if (step > 20) evicted[set][shadow.victim(set)] = 1;
        outcome = shadow.access(line, write ? OP_WRITE : OP_READ);
        if (outcome.writeback) expected.push_back(outcome.writeback_line);
        ids.push_back(u_mesh.send(address_of(line), write ? OP_WRITE : OP_READ, rng.line(), write ? '1 : '0));
      end
      wait_all(ids);
    end
    idle(40);
    if (expected.size() != 256) fail($sformatf("dirty rows: the placement model expects %0d writebacks", expected.size()));
    foreach (evicted[set])
      if (evicted[set] != '1) fail($sformatf("dirty rows: the clean misses of set %0d evict ways %h", set, evicted[set]));
    foreach (expected[i])
      if (u_mem.wb_count(expected[i]) != 1) fail($sformatf("dirty rows: line %h was written back %0d times", expected[i],
                                                           u_mem.wb_count(expected[i])));
    if (u_mem.wb_log.size() - wb_before != expected.size())
      fail($sformatf("dirty rows: %0d writebacks, expected %0d", u_mem.wb_log.size() - wb_before, expected.size()));
    reg_expect(REG_TAG_CE, 0, '1, "TAG_CE after traffic without tag flips");
    reg_expect(REG_TAG_UE, 0, '1, "TAG_UE after traffic without tag flips");
    reg_expect(REG_TAG_HARD, 0, '1, "TAG_HARD after traffic without tag flips");
  endtask

  // lines of one set whose tags set and clear every tag bit across the bank
  function automatic bit [45:0] scattered(int set, int index);
    return {38'((64'(index + 1) * 64'h2B_5A3C_9E1F) ^ (64'(set) * 64'h1_0003)), 8'(set)};
  endfunction

  // core reset
  task automatic test_reset_core();
    int id;
    int cycles;
    int n;
    bit [31:0] v;

    // dirty bits of every set, then a core reset that drops them
    dirty_rows();
    core_reset(20);
    wait_sweep();

    set_ctrl(1, 1);
    set_thresh(3);
    reg_write(REG_INJ_TAG, inj_tag(0, 1, 77, 5, 6, 7));
    warm(1, 70, 4, 8);
    backpressure(1);
    u_mem.wb_ready_percent = 15;
    u_mem.fill_delay_min = 40;
    u_mem.fill_delay_max = 120;
    stop_traffic = 0;
    fork
      random_traffic(1000000, 1, 70, 4, 24, 2);
      begin
        idle(500);
        n = 0;
        while (!(u_mem.read_line.size() > 0 && (wb_valid === 1'b1 || u_mem.wb_first_taken)) && n < 3000) begin
          @(negedge clk);
          n++;
        end
        if (n == 3000) fail("reset_core: no fill and writeback were in flight");
        $display("reset_core: reset with %0d fills pending, %0d requests open, writeback beat %0d in flight",
                 u_mem.read_line.size(), reference.outstanding(), u_mem.wb_first_taken);
        stop_traffic = 1;
        core_reset(20);
        id = u_mesh.send(address_of(line_of(1, 70, 0)), OP_READ, '0, '0);
      end
    join
    backpressure(0);
    u_mesh.wait_response(id, cycles);
    if (!ready_seen || u_mesh.accept_cycle[id] != ready_rise_cycle)
      fail($sformatf("the request waiting through the sweep was taken in cycle %0d, req_ready rose in cycle %0d",
                     u_mesh.accept_cycle[id], ready_rise_cycle));
    if (ready_rise_cycle - reset_rise_cycle < SWEEP)
      fail($sformatf("req_ready rose %0d cycles after the reset", ready_rise_cycle - reset_rise_cycle));
    idle(10);

    // reset values
    reg_expect(REG_THRESH, 0, 32'h1F, "THRESH after core reset");
    reg_expect(REG_INJ_TAG, 0, 32'h3FFFFFF, "INJ_TAG after core reset");
    reg_expect(REG_INJ_DATA, 0, 32'hFFFFF, "INJ_DATA after core reset");
    reg_expect(REG_TAG_CE, 0, '1, "TAG_CE after core reset");
    reg_expect(REG_DATA_CE, 0, '1, "DATA_CE after core reset");
    reg_expect(REG_DATA_UE, 0, '1, "DATA_UE after core reset");
    reg_expect(EV_MISS, 1, '1, "EV_MISS after core reset and one miss");
    reg_expect(EV_FILL, 1, '1, "EV_FILL after core reset and one miss");
    reg_expect(EV_LOOKUP, 2, '1, "EV_LOOKUP after core reset and one miss");
    reg_expect(EV_WB, 0, '1, "EV_WB after core reset and one miss");
    reg_read(REG_STATUS, v);
    if (v[16]) fail("STATUS shows the sweep busy after it ended");

    // traffic after the reset
    set_ctrl(0, 0);
    backpressure(1);
    random_traffic(400, 1, 70, 4, 24, 2);
    u_mesh.drain(20000);
    backpressure(0);
    read_back(1, 70, 4, 24);
    u_mesh.drain(4000);
  endtask

  // AXI reset
  task automatic test_reset_axi();
    bit [31:0] earlier;
    bit [31:0] later;
    bit [31:0] data;
    bit [1:0] resp;
    bit ok;

    set_ctrl(1, 1);
    set_thresh(5);
    reg_write(REG_INJ_TAG, inj_tag(0, 1, 17, 3, 4, 5));
    reg_write(REG_INJ_DATA, inj_data(1, 1, 6, 70, 12) & ~32'h1);
    warm(1, 80, 4, 8);
    backpressure(1);
    stop_traffic = 0;
    fork
      random_traffic(1000000, 1, 80, 4, 20, 2);
      begin
        repeat (4) reg_read(EV_LOOKUP, earlier);

        // reset cutting a read
        fork
          u_axi.read(EV_LOOKUP, data, resp, ok);
          begin
            u_axi.to_drive();
            u_axi.to_drive();
            axi_rst_n = 0;
            repeat (10) u_axi.to_drive();
            @(negedge clk);
            axi_rst_n = 1;
          end
        join
        reg_expect(REG_THRESH, 5, 32'h1F, "THRESH after AXI reset");
        reg_expect(REG_CTRL, 3, 32'h3, "CTRL after AXI reset");
        reg_expect(REG_INJ_TAG, inj_tag(0, 1, 17, 3, 4, 5), 32'h3FFFFFF, "INJ_TAG after AXI reset");
        reg_expect(REG_INJ_DATA, inj_data(1, 1, 6, 70, 12) & ~32'h1, 32'hFFFFF, "INJ_DATA after AXI reset");
        reg_read(EV_LOOKUP, later);
        if (later < earlier) fail("EV_LOOKUP went back across the AXI reset");

        // write right after a reset
        u_axi.to_drive();
        axi_rst_n = 0;
        repeat (10) u_axi.to_drive();
        @(negedge clk);
        axi_rst_n = 1;
        reg_write(REG_THRESH, 32'h1E);
        reg_expect(REG_THRESH, 32'h1E, 32'h1F, "THRESH written right after AXI reset");
        idle(300);
        stop_traffic = 1;
      end
    join
    backpressure(0);
    u_mesh.drain(20000);
    read_back(1, 80, 4, 20);
    u_mesh.drain(4000);
  endtask

  // registers
  task automatic test_axi();
    bit [31:0] data;
    bit [11:0] read_only[$];
    bit [11:0] unmapped[$];
    bit [11:0] events[$];
    int ids[$];
    longint done_cycle;
    int early_count = 0;

    // reset values
    reg_expect(REG_ID, 32'h4C4C_4331, '1, "ID");
    reg_expect(REG_CTRL, 0, 32'h3, "CTRL reset value");
    reg_expect(REG_THRESH, 0, 32'h1F, "THRESH reset value");
    reg_expect(REG_STATUS, 32'h1, 32'h1_01F1, "STATUS reset value");
    reg_expect(REG_INJ_DATA, 0, 32'hFFFFF, "INJ_DATA reset value");
    reg_expect(REG_INJ_TAG, 0, 32'h3FFFFFF, "INJ_TAG reset value");
    events = '{EV_LOOKUP, EV_NEAR_HIT, EV_HOME_HIT, EV_MISS, EV_COPY, EV_COPY_SKIP, EV_NEAR_WB, EV_FILL, EV_WB,
               EV_REPLAY, EV_STALL};
    foreach (events[i]) reg_expect(events[i], 0, '1, "event counter reset value");
    read_only = '{REG_TAG_CE, REG_TAG_UE, REG_TAG_HARD, REG_TAG_FIRST, REG_DATA_CE, REG_DATA_UE, REG_DATA_FIRST,
                  REG_NEAR_CE, REG_NEAR_UE, REG_NEAR_FIRST};
    foreach (read_only[i]) reg_expect(read_only[i], 0, '1, "error log reset value");

    // read and write
    for (int value = 0; value < 4; value++) begin
      reg_write(REG_CTRL, value);
      reg_expect(REG_CTRL, value, 32'h3, "CTRL");
    end
    reg_write(REG_INJ_DATA, 32'hA5A5A & ~32'h1);
    reg_expect(REG_INJ_DATA, 32'hA5A5A & ~32'h1, 32'hFFFFF, "INJ_DATA");
    reg_write(REG_INJ_DATA, 0);
    reg_write(REG_INJ_TAG, 32'h2C3_5A5A & ~32'h1);
    reg_expect(REG_INJ_TAG, 32'h2C3_5A5A & ~32'h1, 32'h3FFFFFF, "INJ_TAG");
    reg_write(REG_INJ_TAG, 0);

    // unused bits, unaligned and write-only addresses
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 3, '1, "CTRL after writing all ones");
    reg_write(REG_CTRL + 12'h2, 0);
    reg_expect(REG_CTRL + 12'h3, 0, '1, "CTRL through an unaligned address");
    reg_write(REG_INJ_TAG, 32'hFFFF_FFFE);
    reg_expect(REG_INJ_TAG, 32'h3FF_FFFE, '1, "INJ_TAG after writing all ones but enable");
    reg_write(REG_INJ_TAG, 0);
    reg_expect(REG_LOG_CLEAR, 0, '1, "LOG_CLEAR read");
    reg_expect(EV_CLEAR, 0, '1, "EV_CLEAR read");

    // AW and W apart
    reg_write(REG_CTRL, 1, OKAY, 4'hF, 3, 0);
    reg_expect(REG_CTRL, 1, 32'h3, "CTRL written with AW after W");
    reg_write(REG_CTRL, 2, OKAY, 4'hF, 0, 5);
    reg_expect(REG_CTRL, 2, 32'h3, "CTRL written with W after AW");
    reg_write(REG_CTRL, 0);

    // read-only registers
    reg_write(REG_ID, 32'h1234_5678, SLVERR);
    reg_expect(REG_ID, 32'h4C4C_4331, '1, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF, SLVERR);
    reg_expect(REG_STATUS, 32'h0, 32'h1_01F0, "STATUS after a write");
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF, SLVERR);
      reg_expect(read_only[i], 0, '1, "error log after a write");
    end
    foreach (events[i]) begin
      reg_write(events[i], 32'hFFFF_FFFF, SLVERR);
      reg_expect(events[i], 0, '1, "event counter after a write");
    end

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h03C, 12'h050, 12'h07C, 12'h0AC, 12'h0F8, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data != 0) fail($sformatf("unmapped address %h reads %h", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end

    // partial strobes
    reg_write(REG_CTRL, 3, SLVERR, 4'h7);
    reg_write(REG_CTRL, 3, SLVERR, 4'h1);
    reg_write(REG_CTRL, 3, SLVERR, 4'h0);
    reg_expect(REG_CTRL, 0, 32'h3, "CTRL after partial strobes");
    reg_write(REG_THRESH, 5, SLVERR, 4'hE);
    reg_expect(REG_THRESH, 0, 32'h1F, "THRESH after partial strobes");

    // R11: THRESH range
    for (int value = -14; value <= 14; value++) begin
      reg_write(REG_THRESH, 32'(5'(value)));
      reg_expect(REG_THRESH, 32'(5'(value)), 32'h1F, "THRESH in range");
    end
    reg_write(REG_THRESH, 32'(5'(15)), SLVERR);
    reg_write(REG_THRESH, 32'(5'(-15)), SLVERR);
    reg_write(REG_THRESH, 32'(5'(-16)), SLVERR);
    reg_expect(REG_THRESH, 14, 32'h1F, "THRESH after values out of range");
    set_thresh(0);

    // event counters
    set_ctrl(1, 0);
    clear_events();
    for (int i = 0; i < 8; i++) quiet_read(line_of(1, 110, i));
    for (int i = 0; i < 8; i++) quiet_read(line_of(1, 110, i));
    for (int i = 0; i < 8; i++) quiet_write(line_of(1, 110, i), (i % 2) ? '1 : partial_be());
    check_events("quiet traffic");

    // stall cycles with fills held
    u_mem.hold_fills = 1;
    ids.delete();
    for (int i = 0; i < 24; i++) begin
      void'(shadow.access(line_of(1, 112 + i, 0), OP_READ));
      ids.push_back(u_mesh.send(address_of(line_of(1, 112 + i, 0)), OP_READ, '0, '0));
    end
    idle(120);
    if (u_mesh.stall_cycles == stall_base) fail("the request port never stalled with sixteen misses waiting");
    u_mem.hold_fills = 0;
    wait_all(ids);
    idle(20);

    // dirty victims
    set_ctrl(1, 1);
    for (int i = 8; i < 20; i++) quiet_read(line_of(1, 110, i));
    check_events("stalls and victims");

    reg_write(EV_CLEAR, 1);
    foreach (events[i]) reg_expect(events[i], 0, '1, "event counter after EV_CLEAR");
    reg_write(EV_CLEAR, 0);
    reg_write(REG_LOG_CLEAR, 0);

    // access during a core reset
    fork
      core_reset(40);
      begin
        idle(GRACE + 4);
        fork
          reg_read(REG_ID, data);
          reg_write(REG_THRESH, 6);
        join
        done_cycle = cycle;
        if (data != 32'h4C4C_4331) fail("ID read across a core reset");
      end
    join
    while (u_axi.read_open || u_axi.write_open) @(negedge clk);
    if (done_cycle < reset_rise_cycle + SWEEP)
      fail($sformatf("an AXI access was answered %0d cycles after the core reset ended", done_cycle - reset_rise_cycle));
    reg_expect(REG_THRESH, 6, 32'h1F, "THRESH written during the core reset");

    // accesses presented as the core logic enters reset
    for (int axi_edge = 0; axi_edge < 2; axi_edge++)
      for (int kind = 0; kind < 3; kind++)
        for (int present = 2; present <= 7; present++) begin
          bit early;
          access_into_reset(axi_edge, kind, present, early);
          early_count += early;
        end
    $display("axi: %0d of 36 accesses presented after rst_n fell were taken before req_ready fell", early_count);
  endtask

  // rst_n falls at a clk edge, which is an axi_clk edge or not, and stays low for 10 cycles. An access is
  // presented in cycle 2 to 7 after the fall and held. The slave may take it before the core logic enters
  // reset, which req_ready shows, or after the sweep, and it answers once with OKAY. Taken early, a write
  // may be lost and a read returns the old value or the reset value.
  task automatic access_into_reset(input bit axi_edge, input int kind, input int present, output bit early);
    string what;
    bit [31:0] old_value;
    bit [31:0] data;
    bit [31:0] thresh;
    bit [1:0] resp;
    bit ok;
    longint taken;
    longint answered;

    what = $sformatf("%s presented in cycle %0d after rst_n fell %s an axi_clk edge",
                     kind == 0 ? "THRESH write" : kind == 1 ? "CTRL read" : "STATUS read", present,
                     axi_edge ? "at" : "between");
    reg_write(REG_CTRL, 2);
    reg_write(REG_THRESH, 32'(5'(-9)));
    reg_read(REG_STATUS, old_value);
    if (kind == 1) old_value = 2;
    idle(4);

    // the fall at edge 0
    do @(posedge clk); while ((axi_clk === 1'b1) != axi_edge);
    u_mesh.ignore_responses = 1;
    rst_n <= 0;
    fork
      begin
        repeat (10) @(posedge clk);
        reference.core_reset();
        shadow.reset();
        rst_n <= 1;
        reset_rise_cycle = cycle;
        u_mesh.ignore_responses = 0;
      end
      begin
        repeat (present) @(negedge clk);
        case (kind)
          0: u_axi.write(REG_THRESH, 7, 4'hF, 0, 0, resp, ok, 1);
          1: u_axi.read(REG_CTRL, data, resp, ok, 1);
          default: u_axi.read(REG_STATUS, data, resp, ok, 1);
        endcase
      end
    join
    shadow.cot_override = 0;
    wait_sweep();
    idle(20);

    // taken and answered outside the reset and the sweep
    taken = kind == 0 ? (u_axi.aw_cycle > u_axi.w_cycle ? u_axi.aw_cycle : u_axi.w_cycle) : u_axi.ar_cycle;
    answered = kind == 0 ? u_axi.b_cycle : u_axi.r_cycle;
    early = taken < held_cycle;
    if (held_cycle < fall_cycle || !ready_seen) fail($sformatf("%s: req_ready did not fall and rise again", what));
    if (!ok) begin
      fail($sformatf("%s was not answered", what));
    end else begin
      if (resp != OKAY) fail($sformatf("%s answered %0d", what, resp));
      if (!early && taken < ready_rise_cycle)
        fail($sformatf("%s was taken %0d cycles after the fall, with req_ready low from cycle %0d", what,
                       taken - fall_cycle + 1, held_cycle - fall_cycle + 1));
      if (answered >= held_cycle && answered < ready_rise_cycle)
        fail($sformatf("%s was answered %0d cycles after the fall, before the sweep ended", what, answered - fall_cycle + 1));
    end

    // effect
    if (kind == 0) begin
      reg_read(REG_THRESH, thresh);
      if (thresh[4:0] != 7 && !(early && thresh[4:0] == 0))
        fail($sformatf("%s: THRESH reads %0d after the sweep", what, $signed(thresh[4:0])));
    end else begin
      bit [31:0] mask = kind == 1 ? 32'h3 : 32'h1_01F1;
      bit [31:0] reset_value = kind == 1 ? 32'h0 : 32'h1;
      if ((data & mask) != reset_value && !(early && (data & mask) == (old_value & mask)))
        fail($sformatf("%s returns %h", what, data));
    end
  endtask

  // reuse counter, checked through STATUS after every request
  task automatic test_reuse();
    bit [45:0] l[6];
    for (int i = 0; i < 6; i++) l[i] = line_of(1, 120, i);
    check_status("after reset");
    clear_events();

    // misses
    quiet_read(l[0]);
    check_status("first miss");
    quiet_read(l[1]);
    check_status("second miss");
    check_events("misses");

    // MRU hits while copy-on-touch is off
    quiet_read(l[1]);
    check_status("MRU hit, counter at the threshold");
    quiet_read(l[1]);
    check_status("MRU hit, counter above the threshold");
    quiet_read(l[1]);
    check_status("home hit with copy-on-touch on");
    check_events("first copy");

    // saturation at +15
    for (int i = 0; i < 8; i++) begin
      quiet_read(l[1]);
      check_status("near hit");
    end

    // opcode error and write
    quiet(l[1], 2'b11, '0, '0);
    check_status("opcode error");
    quiet_write(l[1]);
    check_status("write to the near copy");

    // round robin down to -15
    for (int i = 0; i < 40; i++) begin
      quiet_read(l[i % 6]);
      check_status("round robin");
    end
    check_events("round robin");

    // threshold
    set_thresh(-10);
    for (int i = 0; i < 4; i++) begin
      quiet_read(l[0]);
      check_status("MRU hits against threshold -10");
    end
    set_thresh(14);
    quiet_read(l[2]);
    check_status("home hit against threshold 14");
    set_thresh(-14);
    for (int i = 0; i < 6; i++) begin
      quiet_read(l[i % 2]);
      check_status("alternating hits against threshold -14");
    end
    set_thresh(0);

    // CTRL override
    set_ctrl(1, 0);
    idle(8);
    check_status("forced off");
    for (int i = 0; i < 6; i++) begin
      quiet_read(l[(i / 2) % 6]);
      check_status("forced off");
    end
    set_ctrl(1, 1);
    idle(8);
    check_status("forced on");
    for (int i = 0; i < 6; i++) begin
      quiet_read(l[i % 3 + 3]);
      check_status("forced on");
    end
    check_events("override");
    set_ctrl(0, 0);
    for (int i = 0; !shadow.cot_known && i < 8; i++) begin
      quiet_write(l[4 + i % 2]);
      check_status("override released");
    end
    for (int i = 0; i < 4; i++) begin
      quiet_read(l[i]);
      check_status("override released");
    end
    check_events("reuse");

    // MRU decode on every way, with copy-on-touch forced off
    set_ctrl(1, 0);
    for (int i = 0; i < 16; i++) quiet_read(line_of(1, 121, i));
    check_status("sixteen misses");
    for (int k = 0; k < 16; k++) begin
      bit [45:0] line = line_of(1, 121, (5 * k + 3) % 16);
      quiet_read(line);
      check_status("hit on a way other than the MRU one");
      quiet_read(line);
      check_status("hit on the MRU way");
    end
  endtask

  // random
  task automatic test_random();
    int first_set = 140 + 8 * (seed % 8);
    int sets = 4;
    int lines = 20 + rng.below(5);
    bit churn_done;

    $display("random: seed %0d, sets %0d to %0d, %0d lines per set", seed, first_set, first_set + sets - 1, lines);
    churn_done = 0;
    stop_traffic = 0;
    fork
      begin
        for (int phase = 0; phase < 4; phase++) begin
          backpressure(rng.below(3));
          random_traffic(600, 1, first_set, sets, lines, 4);
        end
        churn_done = 1;
      end
      begin
        bit [31:0] value;
        while (!churn_done) begin
          idle(rng.range(100, 400));
          case (rng.below(4))
            0: reg_write(REG_CTRL, 32'(rng.below(4)));
            1: reg_write(REG_THRESH, 32'(5'(rng.range(-14, 14))));
            2: reg_read(REG_STATUS, value);
            default: reg_read(EV_LOOKUP, value);
          endcase
        end
      end
    join
    backpressure(0);
    u_mesh.drain(30000);
    read_back(1, first_set, sets, lines);
    u_mesh.drain(4000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(64'(seed) * 1000 + 64'(test_name.len()));
    u_mesh.rng = new(rng.next());
    u_mem.rng = new(rng.next());
    u_axi.rng = new(rng.next());
    reference = new();
    shadow = new();
    start();
    case (test_name)
      "workload": test_workload();
      "miss": test_miss();
      "near": test_near();
      "order": test_order();
      "ecc_data": test_ecc_data();
      "eco_merge": test_eco_merge();
      "ecc_tag": test_ecc_tag();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "axi": test_axi();
      "reuse": test_reuse();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    // +eco_merge adds the quadrant change's case to another test, because the sign-off bench takes twelve runs at most
    if (test_name != "eco_merge" && $test$plusargs("eco_merge")) test_eco_merge();
    u_mesh.drain(4000);
    finish_run("");
  end

endmodule
