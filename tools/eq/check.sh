#!/bin/bash
# usage: check.sh TOP ODB STAGES JOB OUT, with EQ_RTL, EQ_LIBS and EQ_THREADS set
set -u
top=$1 odb=$2 stages=$3 job=$4 out=$5

fail() {
  echo "$top equivalence: FAIL ($1)"
  exit 1
}

[ -f "$odb" ] || fail "no database of the flow at $odb"
echo "$top equivalence: $odb against the RTL"
[ -f "$stages/ladder.txt" ] || fail "no synthesis stages in $stages"

# A database built from another synthesis than the one whose stages guide the
# check ends without an answer or finds the RTL's later changes, so it is
# refused until the flow catches up. Which netlist the database was built from
# is judged by content, never by dates, since a synthesis that runs again on
# changed scripts may write the same netlist, and the layout then stands:
# EQ_SOURCE is the flow's copy of its netlist (by default 1_2_yosys.v beside
# the database) or a stamp that lists the netlist's sha256.
netlist="$stages/../$top.v"
source_record=${EQ_SOURCE:-$(dirname "$odb")/1_2_yosys.v}
[ -f "$netlist" ] || fail "no synthesized netlist at $netlist"
[ -f "$source_record" ] || fail "no record of the netlist that $odb was built from ($source_record)"
netlist_sum=$(sha256sum < "$netlist" | cut -d' ' -f1)
if ! cmp -s "$netlist" "$source_record" && ! grep -q "^$netlist_sum " "$source_record"; then
  fail "$odb was built from another netlist than $netlist (record $source_record)"
fi

# eqcheck refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$out/in"
dir=$(realpath "$out")
rm -f "$dir"/in/* "$dir"/report.json "$dir"/detail.log

# reference
start=$SECONDS
libraries=()
for lib in $EQ_LIBS; do libraries+=(--lib "$lib"); done
gatesyn ref --top "$top" "${libraries[@]}" --threads "$EQ_THREADS" --remove-port scan_out \
  --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" $EQ_RTL > "$dir/ref.log" 2>&1 \
  || fail "reference, see $dir/ref.log"
grep -v -E '^(wire|memory|module|file) ' "$dir/in/findings.txt" | sed 's/^/reference finding: /'

# netlist, and the copy without scan outputs
EQ_ODB=$odb EQ_NETLIST=$dir/$top.v EQ_CHECKED=$dir/in/net.v EQ_REMOVE_PORTS='scan_out*' \
  laypnr -exit -no_init -threads "$EQ_THREADS" tools/eq/netlist.tcl > "$dir/netlist.log" 2>&1 \
  || fail "netlist, see $dir/netlist.log"
prepared=$((SECONDS - start))

# job
liberty="[$(printf "'%s', " $(realpath $EQ_LIBS) | sed 's/, $//')]"
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|$(realpath "$stages")|" \
  -e "s|@THREADS@|$EQ_THREADS|" "$job" > "$dir/job.yaml"

# check
start=$SECONDS
(cd "$dir" && eqcheck --config job.yaml > check.log 2>&1)
status=$?
checked=$((SECONDS - start))
grep -o 'Verdict: .*' "$dir/check.log"
echo "$top equivalence: inputs ${prepared} s, check ${checked} s, exit $status"
case $status in
  0) echo "$top equivalence: PASS" ;;
  1) fail "not equivalent, see $dir/check.log" ;;
  2) fail "no answer within the budget, see $dir/check.log" ;;
  *) fail "exit $status, see $dir/check.log" ;;
esac
