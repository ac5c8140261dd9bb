#!/bin/bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT
passed=0
failed=0

# expect NAME CODE PATTERN... -- COMMAND...: the exit code and each line pattern
expect() {
  local name=$1 code=$2
  shift 2
  local patterns=()
  while [ "$1" != "--" ]; do
    patterns+=("$1")
    shift
  done
  shift
  "$@" > "$out/$name.txt" 2>&1
  local actual=$?
  local problem=""
  if [ "$actual" -ne "$code" ]; then
    problem="exit code $actual, expected $code"
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -Eq -- "$pattern" "$out/$name.txt"; then
      problem="${problem:+$problem; }no line matches '$pattern'"
    fi
  done
  if [ -z "$problem" ]; then
    echo "ok      $name"
    passed=$((passed + 1))
  else
    echo "FAILED  $name: $problem"
    sed 's/^/        /' "$out/$name.txt"
    failed=$((failed + 1))
  fi
}

floorplan() {
  python3 scripts/check_floorplan.py "$@" --lef $cases/tech.lef $cases/cells.lef
}

# floorplan check
expect quad_pass 0 '^PASS  pin_strip: .*south edge 46\.000 um deep' '^check_floorplan llc_quad: 15 passed, 0 failed$' \
  -- floorplan llc_quad --def $cases/quad_pass.def --config $cases/quad.mk
expect quad_frozen 1 '^FAIL  utilization: 7\.2% .* against 62% \+/- 2 points' \
  -- floorplan llc_quad --def $cases/quad_pass.def --config $cases/quad.mk --frozen
expect quad_fail 1 \
  '^FAIL  outline: .*DIE_AREA is 100\.000 x 85\.000' \
  '^FAIL  macro_count: 1 fakeram7_64x256' \
  '^FAIL  macro_placement: u_way2\.u_data3\.u_ram overlaps u_way3\.u_data3\.u_ram' \
  '^FAIL  macro_orientation: u_way1\.u_data0\.u_ram \(FS\) has its west pin edge' \
  '^FAIL  halo: .*_stray_ inside the halo of u_way0\.u_check\.u_ram' \
  '^FAIL  pin_strip: .*south edge 24\.000 um deep' \
  '^FAIL  pins_all: .*rd_valid at y 60\.012 um, scan_out\[2\] on the north' \
  '^FAIL  routing_layers: .*MAX_ROUTING_LAYER M6' \
  '^FAIL  pin_layers: .*rd_code\[0\] on M6' \
  '^FAIL  signal_wires: .*rd_valid on M6' \
  '^FAIL  scan_chains: .*chain 2 from scan_in\[2\] ends at scan_out\[3\]' \
  '^FAIL  scan_coverage: 6 of 7 .*u_ctrl\.state' \
  '^FAIL  scan_ends: chain 2 ends on u_core_sync\.meta' \
  -- floorplan llc_quad --def $cases/quad_fail.def --config $cases/quad_fail.mk
expect quad_netlist 1 '^PASS  scan_chains: 3 chains .* in the netlist' '^FAIL  signal_wires: .*no NETS section' \
  -- floorplan llc_quad --def $cases/quad_nonets.def --config $cases/quad.mk --synth $cases/quad_netlist.v
expect quad_missing 1 '^FAIL  inputs: cannot read DEF' \
  -- floorplan llc_quad --def $cases/absent.def --config $cases/quad.mk
head -n 60 $cases/quad_pass.def > "$out/quad_cut.def"
expect quad_cut 1 '^FAIL  inputs: .*no END DESIGN' \
  -- floorplan llc_quad --def "$out/quad_cut.def" --config $cases/quad.mk
expect bank_pass 0 '^PASS  m7_reservation: the M7 TRACKS leave out' '^check_floorplan llc_bank: 25 passed, 0 failed$' \
  -- floorplan llc_bank --def $cases/bank_pass.def --config $cases/bank.mk
expect bank_fail 1 \
  '^FAIL  outline: .*width over height 1\.202' \
  '^FAIL  quadrant_corners: u_quad3 is N, not FN' \
  '^FAIL  tag_centre: u_tag centre \+8\.000 um' \
  '^FAIL  channels: quadrant channels u_quad0/u_quad2 14\.000 um' \
  '^FAIL  pins_req: .*req_addr\[0\]' \
  '^FAIL  pins_axi: .*axi_awvalid on the south' \
  '^FAIL  pins_clk: ' \
  '^FAIL  m7_reservation: M7 routing blockages cover 6 of 651' \
  '^FAIL  m7_shapes: .*VDD at x 0\.208 um' \
  '^FAIL  scan_chains: .*chain 13 enters u_tag at scan_in\[1\] and has no scan_out\[1\]' \
  '^FAIL  scan_ends: chain 47 ends on u_reset\.u_axi_sync\.meta' \
  -- floorplan llc_bank --def $cases/bank_fail.def --config $cases/bank.mk

# gate
floorplan llc_quad --def $cases/quad_pass.def --config $cases/quad.mk > "$out/quad_pass.fp" 2>&1
floorplan llc_quad --def $cases/quad_fail.def --config $cases/quad_fail.mk > "$out/quad_fail.fp" 2>&1
expect gate_pass 0 '^ci_gate llc_quad: 22 passed, 0 pending, 0 failed$' \
  -- python3 scripts/ci_gate.py llc_quad --timing $cases/timing_clean.rpt --floorplan "$out/quad_pass.fp" \
     --setup $cases/setup_clean.rpt --log $cases/sdc_clean.log --placement $cases/placement_clean.rpt \
     --route $cases/route_clean.log --pending $cases/pending_hold
expect gate_slack 1 '^FAIL +slack:setup  worst slack -18\.62' \
  -- python3 scripts/ci_gate.py llc_quad --timing $cases/timing_negative.rpt --pending $cases/pending_hold
expect gate_slack_pending 0 '^PENDING +slack:setup  worst slack -18\.62.*listed: llc_quad:slack:setup' \
  -- python3 scripts/ci_gate.py llc_quad --timing $cases/timing_negative.rpt --pending $cases/pending_setup
expect gate_slack_other_level 1 '^FAIL +slack:setup' \
  -- python3 scripts/ci_gate.py llc_tag --timing $cases/timing_negative.rpt --pending $cases/pending_setup
expect gate_timing_unparsed 1 '^FAIL +slack:report  .* holds no slack figure' '^FAIL +slack:setup  no setup figure' \
  -- python3 scripts/ci_gate.py llc_quad --timing $cases/timing_unreadable.rpt --pending $cases/pending_setup
expect gate_unconstrained 1 '^FAIL +constrained:endpoints  unconstrained endpoints: 2' \
  -- python3 scripts/ci_gate.py llc_quad --setup $cases/setup_unconstrained.rpt --pending $cases/pending_setup
expect gate_sdc 1 "^FAIL +sdc:rd_vld  STA-0366 port 'rd_vld' not found" '^FAIL +sdc:STA-0471' \
  -- python3 scripts/ci_gate.py llc_quad --log $cases/sdc_missing.log --pending $cases/pending_setup
expect gate_placement 1 '^FAIL +placement:site_aligned  instances: 1, u_way3\.u_check\.u_ram' \
  -- python3 scripts/ci_gate.py llc_quad --placement $cases/placement_illegal.rpt --pending $cases/pending_setup
expect gate_route 1 '^FAIL +routing:drc  router DRC violations: 7' '^FAIL +routing:unrouted  the design has unrouted nets' \
  -- python3 scripts/ci_gate.py llc_quad --route $cases/route_drc.log --pending $cases/pending_setup
expect gate_floorplan 1 '^FAIL +floorplan:pin_strip' '^PASS +floorplan:utilization' \
  -- python3 scripts/ci_gate.py llc_quad --floorplan "$out/quad_fail.fp" --pending $cases/pending_setup
expect gate_floorplan_pending 0 '^PENDING +floorplan:pin_strip .*listed: llc_quad:floorplan' \
  -- python3 scripts/ci_gate.py llc_quad --floorplan "$out/quad_fail.fp" --pending $cases/pending_floorplan
floorplan llc_quad --def $cases/absent.def --config $cases/quad.mk > "$out/quad_missing.fp" 2>&1
expect gate_floorplan_unmeasured 1 '^FAIL +floorplan:inputs  cannot read DEF' \
  -- python3 scripts/ci_gate.py llc_quad --floorplan "$out/quad_missing.fp" --pending $cases/pending_floorplan

# frozen targets, where the quadrant's utilization miss is listed under quad_utilization
floorplan llc_quad --def $cases/quad_pass.def --config $cases/quad.mk --frozen > "$out/quad_frozen.fp" 2>&1
floorplan llc_quad --def $cases/quad_fail.def --config $cases/quad_fail.mk --frozen > "$out/quad_fail_frozen.fp" 2>&1
printf 'quad_utilization  the macros leave too little room for cells\n' > "$out/pending_utilization"
printf 'FAIL  utilization: 58.0%% (cells 1 + taps 0 + macros 57 um2 over core 100 um2 from CORE_AREA) against 64%% +/- 2 points at RTL freeze\ncheck_floorplan llc_tag: 0 passed, 1 failed\n' \
  > "$out/tag_frozen.fp"
expect gate_frozen 1 '^FAIL +floorplan:utilization  7\.2% .* against 62% \+/- 2 points at RTL freeze' \
  '^ci_gate llc_quad: 14 passed, 0 pending, 1 failed$' \
  -- python3 scripts/ci_gate.py llc_quad --floorplan "$out/quad_frozen.fp" --pending $cases/pending_hold
expect gate_frozen_listed 0 '^PENDING +floorplan:utilization  7\.2% .*; listed: quad_utilization  the macros' \
  '^ci_gate llc_quad: 14 passed, 1 pending, 0 failed$' \
  -- python3 scripts/ci_gate.py llc_quad --floorplan "$out/quad_frozen.fp" --pending "$out/pending_utilization"
expect gate_frozen_others 1 '^PENDING +floorplan:utilization  7\.8%' '^FAIL +floorplan:pin_strip' '^FAIL +floorplan:scan_ends' \
  '^ci_gate llc_quad: 1 passed, 1 pending, 13 failed$' \
  -- python3 scripts/ci_gate.py llc_quad --floorplan "$out/quad_fail_frozen.fp" --pending "$out/pending_utilization"
expect gate_frozen_tag 1 '^FAIL +floorplan:utilization  58\.0% .* against 64%' \
  -- python3 scripts/ci_gate.py llc_tag --floorplan "$out/tag_frozen.fp" --pending "$out/pending_utilization"
expect gate_missing 1 '^FAIL +slack:report  cannot read' \
  -- python3 scripts/ci_gate.py llc_quad --timing $cases/absent.rpt --pending $cases/pending_setup
expect gate_summary_pass 0 '^PASS +supply:VSS  VSS grid in one piece' '^ci_gate llc_quad: 7 passed, 0 pending, 0 failed$' \
  -- python3 scripts/ci_gate.py llc_quad --summary $cases/summary_clean.rpt --pending $cases/pending_hold
expect gate_summary_dirty 1 '^PENDING +slack:setup  worst slack -2\.7 ps at SS' '^FAIL +slack:hold  worst slack -4\.1' \
  '^FAIL +routing:drc  router DRC violations: 2' '^FAIL +routing:unrouted  unrouted nets: 3' \
  '^FAIL +supply:pins  unconnected supply pins: 1' '^FAIL +supply:VDD  VDD grid broken' '^FAIL +supply:VSS  no VSS grid line' \
  -- python3 scripts/ci_gate.py llc_quad --summary $cases/summary_dirty.rpt --pending $cases/pending_setup
expect gate_summary_partial 1 '^FAIL +slack:hold  no hold figure' '^FAIL +routing:drc  no router violation count' \
  -- python3 scripts/ci_gate.py llc_quad --summary $cases/summary_partial.rpt --pending $cases/pending_setup
expect gate_summary_missing 1 '^FAIL +summary:report  cannot read' \
  -- python3 scripts/ci_gate.py llc_quad --summary $cases/absent.rpt --pending $cases/pending_setup
expect gate_no_input 1 '^FAIL +gate:inputs  no report given' \
  -- python3 scripts/ci_gate.py llc_quad --pending $cases/pending_setup
expect gate_signoff_pass 0 '^PASS +slack:setup/func/SS  0\.002247 ns' '^NOTE +slack:setup  flow figure -0\.9 ps at slow' \
  '^ci_gate llc_tag: 7 passed, 0 pending, 0 failed$' \
  -- python3 scripts/ci_gate.py llc_tag --summary $cases/summary_flow_negative.rpt --signoff $cases/signoff_slack_pass.json \
  --pending $cases/pending_setup
expect gate_flow_negative 1 '^FAIL +slack:setup  worst slack -0\.9 ps at slow' \
  -- python3 scripts/ci_gate.py llc_tag --summary $cases/summary_flow_negative.rpt --pending $cases/pending_setup
expect gate_signoff_fail 1 '^FAIL +slack:setup/func/SS  -0\.024932 ns' \
  -- python3 scripts/ci_gate.py llc_tag --summary $cases/summary_clean.rpt --signoff $cases/signoff_slack_fail.json \
  --pending $cases/pending_setup
expect gate_signoff_listed 0 '^PENDING +slack:setup/func/SS  -0\.024932 ns' \
  -- python3 scripts/ci_gate.py llc_quad --summary $cases/summary_clean.rpt --signoff $cases/signoff_slack_fail.json \
  --pending $cases/pending_slack
expect gate_signoff_unrun 1 '^FAIL +slack:signoff  no slack check in' \
  -- python3 scripts/ci_gate.py llc_quad --signoff $cases/signoff_slack_unrun.json --pending $cases/pending_setup
expect gate_signoff_missing 1 '^FAIL +slack:signoff  no slack check in' \
  -- python3 scripts/ci_gate.py llc_quad --signoff $cases/absent.json --pending $cases/pending_setup

printf 'COMPONENTS 2 ;\n- u_a BUFx2_ASAP7_75t_L ;\n- u_b INVx1_ASAP7_75t_R ;\nEND COMPONENTS\n' > "$out/vt_mixed.def"
expect vt_pass 0 '^PASS vt_mix: SLVT 0\.0%' -- python3 scripts/vt_mix.py "$out/vt_mixed.def"
expect vt_slvt 1 '^FAIL vt_mix: SLVT 100\.0%' -- python3 scripts/vt_mix.py $cases/vt_all_slvt.def
expect vt_unparsed 1 '^FAIL vt_mix: no COMPONENTS section' -- python3 scripts/vt_mix.py $cases/quad.mk

expect segments_pass 0 '^segment_supply_pins: 2 supply shapes on M5 written as 8 segments' \
  -- python3 scripts/segment_supply_pins.py $cases/supply_pins.lef "$out/segmented.lef" M5 5.4
expect segments_cut 0 '^        RECT 1\.200 -0\.009 1\.320 5\.400 ;$' '^        RECT 1\.200 16\.200 1\.320 20\.009 ;$' \
  '^        RECT  0\.000 0\.000 10\.000 0\.018 ;$' '^        RECT  5\.000 0\.000 5\.020 0\.100 ;$' -- cat "$out/segmented.lef"
expect segments_none 1 'has no supply pin shape on M7' \
  -- python3 scripts/segment_supply_pins.py $cases/supply_pins.lef "$out/none.lef" M7 5.4
sed 's/RECT  1\.392 -0\.009 1\.512 20\.009 ;/RECT  1.392 -0.009 ;/' $cases/supply_pins.lef > "$out/supply_broken.lef"
expect segments_unparsed 1 'cannot parse: RECT  1\.392 -0\.009 ;' \
  -- python3 scripts/segment_supply_pins.py "$out/supply_broken.lef" "$out/broken.lef" M5 5.4

# equivalence inputs: the database must come from the synthesis whose stages guide the check
mkdir -p "$out/eq/synth/stages" "$out/eq/results"
echo 'stage read' > "$out/eq/synth/stages/ladder.txt"
echo 'module llc_quad(); endmodule' > "$out/eq/synth/llc_quad.v"
echo 'module llc_quad(input a); endmodule' > "$out/eq/results/1_2_yosys.v"
: > "$out/eq/results/6_final.odb"
eq_inputs() { EQ_RTL= EQ_LIBS= EQ_THREADS=1 bash tools/eq/check.sh llc_quad "$out/eq/results/6_final.odb" "$out/eq/synth/stages" job "$out/eq/out"; }
expect eq_other_netlist 1 'equivalence: FAIL \(.*6_final\.odb was built from another netlist than' -- eq_inputs
printf '%s  rtl/quad/llc_quad.sv\n' "$(sha256sum < "$out/eq/results/1_2_yosys.v" | cut -d' ' -f1)" > "$out/eq/eco.sum"
expect eq_other_stamp 1 'equivalence: FAIL \(.*built from another netlist than .*record .*eco\.sum\)' \
  -- env EQ_SOURCE="$out/eq/eco.sum" bash -c "$(declare -f eq_inputs); out=$out; eq_inputs"
expect eq_no_record 1 'equivalence: FAIL \(no record of the netlist that' \
  -- env EQ_SOURCE="$out/eq/absent.sum" bash -c "$(declare -f eq_inputs); out=$out; eq_inputs"

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
