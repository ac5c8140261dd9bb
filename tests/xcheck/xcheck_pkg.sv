`timescale 1ns / 1ps

package xcheck_pkg;

  string names[$];
  int    unknown_cycles[string];
  int    first_unknown[string];
  int    cycle;

  function automatic void sample(string name, logic [63:0] value);
    if (!unknown_cycles.exists(name)) begin
      names.push_back(name);
      unknown_cycles[name] = 0;
      first_unknown[name] = -1;
    end
    if ($isunknown(value)) begin
      if (unknown_cycles[name] == 0) first_unknown[name] = cycle;
      unknown_cycles[name]++;
    end
  endfunction

  function automatic int report(string level);
    int failures;
    failures = 0;
    foreach (names[index]) begin
      string name;
      name = names[index];
      if (unknown_cycles[name] == 0) begin
        $display("%s: known", name);
      end else begin
        failures++;
        $display("%s: UNKNOWN in %0d cycles, first %0d cycles after reset", name, unknown_cycles[name],
                 first_unknown[name]);
      end
    end
    if (names.size() == 0) $error("XCHECK FAIL: %s: no outputs sampled", level);
    else if (failures == 0) $display("XCHECK PASS: %s, %0d control outputs known for %0d cycles after reset", level,
                                     names.size(), cycle);
    else $error("XCHECK FAIL: %s, %0d of %0d control outputs unknown after reset", level, failures, names.size());
    return failures;
  endfunction

endpackage
