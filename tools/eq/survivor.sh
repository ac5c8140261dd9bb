#!/bin/bash
# usage: survivor.sh TOP FILE OLD NEW JOB OUT [BOX..], with EQ_RTL, EQ_LIBS and EQ_THREADS set
# Proves that the RTL equals itself with the one line of FILE that holds the text OLD changed to hold
# NEW. EQ_MODELS lists further sources for both designs, and each BOX stays a black box in both.
set -u
top=$1 file=$2 old=$3 new=$4 job=$5 out=$6
shift 6
boxes=("$@")

fail() {
  echo "$top survivor: FAIL ($1)"
  exit 1
}

echo "$top survivor: $file, '$old' as '$new'"
mkdir -p "$out/in" "$out/golden" "$out/mutant" "$out/stages"
dir=$(realpath "$out")
rm -rf "$dir"/in/* "$dir"/golden/* "$dir"/mutant/* "$dir"/stages/* "$dir"/report.json "$dir"/detail.log

# both designs from copies, the mutant with exactly one line changed
golden=() mutant=()
found=0
for source in $EQ_RTL ${EQ_MODELS:-}; do
  [ -f "$source" ] || fail "no source $source"
  name=$(echo "$source" | tr / _)
  cp "$source" "$dir/golden/$name"
  cp "$source" "$dir/mutant/$name"
  golden+=("$dir/golden/$name")
  mutant+=("$dir/mutant/$name")
  if [ "$source" = "$file" ]; then
    count=$(grep -c -F -- "$old" "$source")
    [ "$count" = 1 ] || fail "'$old' stands on $count lines of $file, where exactly one was due"
    OLD=$old NEW=$new awk '{ at = index($0, ENVIRON["OLD"]); if (at) $0 = substr($0, 1, at - 1) ENVIRON["NEW"] substr($0, at + length(ENVIRON["OLD"])); print }' \
      "$source" > "$dir/mutant/$name"
    found=1
  fi
done
[ $found = 1 ] || fail "$file is not among the sources"
changed=$(for i in "${!golden[@]}"; do diff "${golden[$i]}" "${mutant[$i]}"; done | grep -c '^>')
[ "$changed" = 1 ] || fail "the change touched $changed lines, where exactly one was due"
for i in "${!golden[@]}"; do diff "${golden[$i]}" "${mutant[$i]}" | sed -n 's/^[<>] */  /p'; done

libraries=()
for lib in $EQ_LIBS; do libraries+=(--lib "$lib"); done
blackboxes=()
for box in "${boxes[@]}"; do blackboxes+=(--blackbox "$box"); done

# reference of the unchanged RTL
gatesyn ref --top "$top" "${libraries[@]}" "${blackboxes[@]}" --threads "$EQ_THREADS" \
  --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" "${golden[@]}" > "$dir/ref.log" 2>&1 \
  || fail "reference, see $dir/ref.log"
grep -v -E '^(wire|memory|module|file) ' "$dir/in/findings.txt" | sed 's/^/reference finding: /'

# the changed RTL, synthesized
gatesyn --top "$top" "${libraries[@]}" "${blackboxes[@]}" --threads "$EQ_THREADS" --same-polarity \
  --stages "$dir/stages" -o "$dir/in/net.v" "${mutant[@]}" > "$dir/synth.log" 2>&1 \
  || fail "synthesis of the changed RTL, see $dir/synth.log"

liberty="[$(printf "'%s', " $(realpath $EQ_LIBS) | sed 's/, $//')]"
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@HINTS@|$dir/stages|" \
  -e "s|@THREADS@|$EQ_THREADS|" "$job" > "$dir/job.yaml"

start=$SECONDS
(cd "$dir" && eqcheck --config job.yaml > check.log 2>&1)
status=$?
grep -o 'Verdict: .*' "$dir/check.log"
echo "$top survivor: check $((SECONDS - start)) s, exit $status"
case $status in
  0) echo "$top survivor: PASS (the change alters no output)" ;;
  1) fail "the change alters an output, see $dir/check.log" ;;
  2) fail "no answer within the budget, see $dir/check.log" ;;
  *) fail "exit $status, see $dir/check.log" ;;
esac
