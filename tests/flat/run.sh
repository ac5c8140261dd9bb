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

echo "flat timing checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
