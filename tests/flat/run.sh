#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

if [ -z "${OPENROAD_EXE:-}" ]; then
  echo "OPENROAD_EXE is not set: run make flat-test"
  exit 1
fi
cases=tests/flat
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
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
    tail -20 "$out/$name.txt" | sed 's/^/        /'
    failed=$((failed + 1))
  fi
}

# flat REPORT [VARIABLE=VALUE...]: one session on the small design
flat() {
  local report=$1
  shift
  env FLAT_TOP=bank FLAT_PARTITIONS="u_a u_b" FLAT_NETLISTS="$cases/part.v $cases/bank.v" \
    FLAT_LIBS="$nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    FLAT_SDC=$cases/bank.sdc FLAT_MODE=func FLAT_CORNER=SS FLAT_CLOCKS=propagated \
    FLAT_SPEFS="$cases/bank.spef $cases/part.spef $cases/part.spef" FLAT_REPORT="$out/$report" "$@" \
    "$OPENROAD_EXE" -exit -no_init -threads 1 flow/common/flat_timing.tcl
}

budget() {
  python3 scripts/flat_budget.py --configs $cases "$@"
}

verdict() {
  python3 scripts/flat_verdict.py "$@"
}

# good inputs
expect good 0 'written to' -- flat good.rpt
expect good_report 0 '^parasitics: spef, every loaded driver annotated' '^u_a +part +d +in ' \
  '^u_a +part +q +out .* u_a +u_b ' '^[-0-9.]+ +top>u_a ' -- cat "$out/good.rpt"
expect no_parasitics 0 'written to' -- flat bare.rpt FLAT_PARASITICS=none
expect no_parasitics_report 0 '^parasitics: none' -- cat "$out/bare.rpt"
# The sign-off command writes a SPEF divider of | where a flat name holds a slash.
expect slash_names 0 '^flat timing: func SS written to' \
  -- flat slash.rpt FLAT_NETLISTS="$cases/part_slash.v $cases/bank.v" \
  FLAT_SPEFS="$cases/bank.spef $cases/part_slash.spef $cases/part_slash.spef"
expect slash_names_report 0 '^parasitics: spef, every loaded driver annotated \(0 drivers' -- cat "$out/slash.rpt"
expect budget 0 '^Budget use, func SS' '^part +q +out +u_b ' '^New -max port delays' '^part +d +input +- +[0-9.]+' \
  -- budget "$out/good.rpt"
expect verdict_pass 0 '^PASS +func_SS setup  wns [0-9.]+ ps, tns 0\.0 ps, 0 failing' '^PASS +func_SS hold ' \
  '^flat_verdict: 2 passed, 0 pending, 0 failed$' -- verdict "$out/good.rpt" --sessions func_SS --pending $cases/pending_other

# negative slack, listed or not
expect setup_session 0 'written to' -- flat setup.rpt FLAT_SDC=$cases/bank_setup.sdc
expect setup_negative 1 '^FAIL +func_SS setup  wns -[0-9.]+ ps, tns -[0-9.]+ ps, 1 failing' '^PASS +func_SS hold ' \
  '^flat_verdict: 1 passed, 0 pending, 1 failed$' -- verdict "$out/setup.rpt" --pending $cases/pending_other
expect setup_listed 0 '^PENDING +func_SS setup  wns -.*listed: flat_timing_func_SS ' \
  -- verdict "$out/setup.rpt" --pending $cases/pending_session
expect hold_session 0 'written to' -- flat hold.rpt FLAT_SDC=$cases/bank_hold.sdc
expect hold_negative 1 '^PASS +func_SS setup ' '^FAIL +func_SS hold  wns -[0-9.]+ ps' \
  -- verdict "$out/hold.rpt" --pending $cases/pending_other
printf 'flat_timing  every session of the small design\n' > "$out/pending_all"
expect hold_listed 0 '^PENDING +func_SS hold  wns -.*listed: flat_timing  every session' \
  -- verdict "$out/hold.rpt" --pending "$out/pending_all"
sed 's/^setup .*/setup         -0.0            0.0          0/' "$out/good.rpt" > "$out/rounded.rpt"
expect rounded_miss 1 '^FAIL +func_SS setup  wns -0\.0 ps' -- verdict "$out/rounded.rpt" --pending $cases/pending_other

# bad inputs
expect missing_netlist 1 '^flat timing: no netlist tests/flat/absent\.v' \
  -- flat bad.rpt FLAT_NETLISTS="tests/flat/absent.v $cases/bank.v"
expect missing_spef 1 '^flat timing: no parasitics file tests/flat/absent\.spef' \
  -- flat bad.rpt FLAT_SPEFS="$cases/bank.spef $cases/part.spef tests/flat/absent.spef"
expect unlinked_instance 1 '^flat timing: bank does not link' \
  -- flat bad.rpt FLAT_NETLISTS="$cases/part.v $cases/bank_unlinked.v"
expect unannotated 1 '^flat timing: [0-9]+ loaded drivers have no parasitics' \
  -- flat bad.rpt FLAT_SPEFS="$cases/bank.spef $cases/bank.spef $cases/bank.spef"
grep -v '^== port groups' "$out/good.rpt" > "$out/cut.rpt"
expect missing_section 1 "^flat_budget: .*cut\.rpt has no section 'port groups'" -- budget "$out/cut.rpt"
expect verdict_missing 1 '^FAIL +report  cannot read tests/flat/absent\.rpt' \
  -- verdict tests/flat/absent.rpt --pending $cases/pending_other
grep -v '^== summary' "$out/good.rpt" > "$out/no_summary.rpt"
expect verdict_no_summary 1 '^FAIL +report  .*no_summary\.rpt has no summary section' \
  -- verdict "$out/no_summary.rpt" --pending $cases/pending_other
grep -v '^hold ' "$out/good.rpt" > "$out/no_hold.rpt"
expect verdict_no_hold 1 '^FAIL +report  .*no_hold\.rpt has no hold line' -- verdict "$out/no_hold.rpt" --pending $cases/pending_other
sed 's/^setup .*/setup n\/a 0.0 0/' "$out/good.rpt" > "$out/unparsed.rpt"
expect verdict_unparsed 1 "^FAIL +report  .*unparsed\.rpt: cannot parse the summary line 'setup n/a 0\.0 0'" \
  -- verdict "$out/unparsed.rpt" --pending $cases/pending_other
sed '/^== session/,$d' "$out/good.rpt" > "$out/unfinished.rpt"
expect verdict_unfinished 1 '^FAIL +report  .*unfinished\.rpt has no session section' \
  -- verdict "$out/unfinished.rpt" --pending $cases/pending_other
expect verdict_no_session 1 '^FAIL +func_FF report  no report of this session' \
  -- verdict "$out/good.rpt" --sessions func_SS func_FF --pending $cases/pending_other
expect verdict_no_pending 1 '^FAIL +pending  cannot read tests/flat/absent' \
  -- verdict "$out/good.rpt" --pending tests/flat/absent

echo "flat timing checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
