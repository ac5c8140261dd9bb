`timescale 1ns / 1ps

// The chain table (+chains=FILE) gives a line a chain with its index, the
// number of flip-flops between the ports (-1 where the netlist breaks it) and
// 1 where scan_out carries the complement of scan_in.
module scan_shift #(
  parameter string LEVEL = "",
  parameter int    CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int LEAD = 8;

  int              length [CHAINS];
  bit              inverted [CHAINS];
  int              walk_end [CHAINS];
  int              cycles;
  bit [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];

  // chain table
  task automatic read_table();
    string path;
    int    file, index, flops, invert, count;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: cannot open %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    count = 0;
    while ($fscanf(file, "%d %d %d", index, flops, invert) == 3) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "SCAN FAIL: chain %0d in %s is out of range", index, path);
      length[index] = flops;
      inverted[index] = invert != 0;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "SCAN FAIL: %s lists %0d chains, %0d expected", path, count, CHAINS);
  endtask

  // walking one, then at least twice the chain length of random bits
  task automatic build_stimulus();
    int seed;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) continue;
      walk_end[chain] = length[chain] + 2 * LEAD;
      if (walk_end[chain] + 2 * length[chain] + 64 > cycles) cycles = walk_end[chain] + 2 * length[chain] + 64;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    stimulus = new[cycles];
    response = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < walk_end[chain]) stimulus[cycle][chain] = cycle == LEAD;
        else stimulus[cycle][chain] = $urandom() & 1;
      end
    end
  endtask

  // what a failing chain did instead
  function automatic string diagnose(int chain);
    int   known;
    logic first;
    known = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!$isunknown(response[cycle][chain])) begin
        known = cycle;
        break;
      end
    end
    if (known < 0) return "scan_out never known";
    first = response[known][chain];
    for (int cycle = known + 1; cycle < cycles; cycle++) begin
      if ($isunknown(response[cycle][chain]))
        return $sformatf("scan_out unknown again in cycle %0d", cycle);
      if (response[cycle][chain] !== first) begin
        if (cycle - LEAD >= 0 && cycle < walk_end[chain] + length[chain])
          return $sformatf("walking one came out after %0d cycles, %s", cycle - LEAD, first ? "inverted" : "true");
        return $sformatf("no walking one, first change in cycle %0d", cycle);
      end
    end
    return $sformatf("stuck at %b", first);
  endfunction

  initial begin
    int failures;
    scan_in = '0;
    read_table();
    build_stimulus();
    $display("scan: %0d chains, %0d shift cycles", CHAINS, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = stimulus[cycle];
      #1;
      response[cycle] = scan_out;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   mismatches, first_bad;
      logic expected;
      if (length[chain] < 0) begin
        failures++;
        $display("chain %2d: FAILS: not traced in the netlist", chain);
        continue;
      end
      mismatches = 0;
      first_bad = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        expected = stimulus[cycle - length[chain]][chain] ^ inverted[chain];
        if (response[cycle][chain] !== expected) begin
          mismatches++;
          if (first_bad < 0) first_bad = cycle;
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d: %5d flip-flops, %s, passes", chain, length[chain], inverted[chain] ? "inverted" : "true");
      end else begin
        failures++;
        $display("chain %2d: %5d flip-flops, %s, FAILS: %0d bad cycles from cycle %0d, %s", chain, length[chain],
                 inverted[chain] ? "inverted" : "true", mismatches, first_bad, diagnose(chain));
      end
    end

    if (failures == 0) $display("SCAN PASS: %s, %0d chains", LEVEL, CHAINS);
    else $error("SCAN FAIL: %s, %0d of %0d chains", LEVEL, failures, CHAINS);
    $finish;
  end

endmodule
