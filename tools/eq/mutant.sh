#!/bin/bash
# usage: mutant.sh TOP OUT, after check.sh has filled OUT
set -u
top=$1
dir=$(realpath "$2")

fail() {
  echo "$top mutant: FAIL ($1)"
  exit 1
}

[ -f "$dir/job.yaml" ] && [ -f "$dir/in/net.v" ] || fail "no checked run in $dir"

# one exclusive-or of the netlist becomes an exclusive-nor
mkdir -p "$dir/mutant/in"
rm -f "$dir"/mutant/in/* "$dir"/mutant/report.json "$dir"/mutant/detail.log
cp "$dir"/in/ref.v "$dir"/in/ref.v.boxes "$dir"/job.yaml "$dir/mutant/"
mv "$dir"/mutant/ref.v "$dir"/mutant/ref.v.boxes "$dir/mutant/in/"
line=$(grep -n -m 1 -E '^ *XOR2x[0-9p]+_ASAP7_75t_[A-Z]+ ' "$dir/in/net.v" | cut -d: -f1)
[ -n "$line" ] || fail "no exclusive-or in the netlist"
sed "${line}s/XOR2/XNOR2/" "$dir/in/net.v" > "$dir/mutant/in/net.v"
diff "$dir/in/net.v" "$dir/mutant/in/net.v" | sed -n 's/^> */changed: /p'

# only a proof of a difference counts
(cd "$dir/mutant" && eqcheck --config job.yaml > check.log 2>&1)
status=$?
grep -o 'Found difference for .*' "$dir/mutant/check.log" | head -1
case $status in
  1) echo "$top mutant: PASS (the changed gate was found)" ;;
  *) fail "exit $status where 1 was due, see $dir/mutant/check.log" ;;
esac
