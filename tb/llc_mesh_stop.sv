module llc_mesh_stop (
  input  logic         clk,
  input  logic         rst_n,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [51:0]  req_addr,
  output logic [1:0]   req_op,
  output logic [11:0]  req_id,
  output logic [511:0] req_data,
  output logic [63:0]  req_be,
  input  logic         rsp_valid,
  input  logic [11:0]  rsp_id,
  input  logic [1:0]   rsp_status,
  input  logic [511:0] rsp_data
);

  import llc_ref_pkg::*;
  import llc_bank_env_pkg::*;

  typedef struct {
    bit [51:0] addr;
    bit [1:0] op;
    bit [11:0] id;
    bit [511:0] data;
    bit [63:0] be;
  } request_t;

  request_t queue[$];
  request_t current;
  bit presenting = 0;

  // knobs set by the tests
  int gap_percent = 0;
  bit ignore_responses = 0;

  llc_random rng;
  bit trace = $test$plusargs("trace");

  // per id bookkeeping
  bit queued[4096];
  bit waiting[4096];
  bit done[4096];
  longint accept_cycle[4096];
  int latency[4096];
  int latency_rule[4096];
  int next_id = 37;

  longint answered = 0;
  longint stall_cycles = 0;

  initial begin
    req_valid = 0;
    req_addr = '0;
    req_op = '0;
    req_id = '0;
    req_data = '0;
    req_be = '0;
    for (int i = 0; i < 4096; i++) begin
      queued[i] = 0;
      waiting[i] = 0;
      done[i] = 0;
    end
  end

  // ids are spread over all twelve bits and reused only once answered
  function automatic int send(bit [51:0] addr, bit [1:0] op, bit [511:0] data, bit [63:0] be);
    request_t r;
    int tries = 0;
    while (queued[next_id] || waiting[next_id]) begin
      next_id = (next_id + 1237) % 4096;
      tries++;
      if (tries > 4096) begin
        fail("no free request id");
        break;
      end
    end
    r.addr = addr;
    r.op = op;
    r.id = 12'(next_id);
    r.data = data;
    r.be = be;
    queued[next_id] = 1;
    done[next_id] = 0;
    latency[next_id] = -1;
    latency_rule[next_id] = 0;
    queue.push_back(r);
    next_id = (next_id + 1237) % 4096;
    return int'(r.id);
  endfunction

  // a positive rule is an exact latency, a negative one a bound that the latency must exceed
  function automatic void expect_latency(int id, int rule);
    latency_rule[id] = rule;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !presenting && reference.outstanding() == 0;
  endfunction

  function automatic bit finished(int id);
    return done[id];
  endfunction

  task automatic wait_response(input int id, output int cycles);
    while (!done[id]) @(negedge clk);
    cycles = latency[id];
  endtask

  task automatic drain(input int limit);
    int count = 0;
    while (!idle() && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (!idle()) fail($sformatf("mesh stop: %0d requests still open after %0d cycles", queue.size() + reference.outstanding(), limit));
  endtask

  // drive at the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      presenting = 0;
      req_valid = 0;
      req_addr = '0;
      req_op = '0;
      req_id = '0;
      req_data = '0;
      req_be = '0;
    end else begin
      if (!presenting && queue.size() > 0 && !(gap_percent > 0 && rng.chance(gap_percent))) begin
        current = queue.pop_front();
        presenting = 1;
      end
      req_valid = presenting;
      if (presenting) begin
        req_addr = current.addr;
        req_op = current.op;
        req_id = current.id;
        req_data = current.data;
        req_be = current.be;
      end else begin
        req_addr = '0;
        req_op = '0;
        req_id = '0;
        req_data = '0;
        req_be = '0;
      end
    end
  end

  // sample at the rising edge
  always @(posedge clk) begin
    if (!rst_n) begin
      foreach (queue[i]) queued[queue[i].id] = 0;
      queue.delete();
      if (presenting) queued[current.id] = 0;
      presenting = 0;
      for (int i = 0; i < 4096; i++)
        if (waiting[i]) begin
          waiting[i] = 0;
          done[i] = 1;
        end
    end else begin
      if (req_valid && req_ready === 1'b1) begin
        reference.accept(int'(req_id), req_addr[51:6], req_op, req_data, req_be, cycle);
        if (trace) $display("%0d: accept id %0d line %h op %0d be %h", cycle, req_id, req_addr[51:6], req_op, req_be);
        queued[req_id] = 0;
        waiting[req_id] = 1;
        accept_cycle[req_id] = cycle;
        presenting = 0;
      end else if (req_valid) begin
        stall_cycles++;
      end

      if (rsp_valid === 1'b1 && !ignore_responses) begin
        string text;
        int id;
        id = int'(rsp_id);
        if (trace) $display("%0d: response id %0d status %0d data %h", cycle, rsp_id, rsp_status, rsp_data[63:0]);
        if (!waiting[id]) begin
          fail($sformatf("response for id %0d that is not outstanding (status %0d)", id, rsp_status));
        end else begin
          text = reference.respond(id, rsp_status, rsp_data, cycle);
          if (text != "") fail(text);
          waiting[id] = 0;
          done[id] = 1;
          latency[id] = int'(cycle - accept_cycle[id]);
          if (latency_rule[id] > 0 && latency[id] != latency_rule[id])
            fail($sformatf("id %0d answered after %0d cycles, expected %0d", id, latency[id], latency_rule[id]));
          if (latency_rule[id] < 0 && latency[id] <= -latency_rule[id])
            fail($sformatf("id %0d answered after %0d cycles, expected more than %0d", id, latency[id], -latency_rule[id]));
          answered++;
        end
      end else if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1 && !ignore_responses) begin
        fail("rsp_valid is unknown");
      end
    end
  end

endmodule
