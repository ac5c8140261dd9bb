#!/bin/bash
# Each damaged copy of a level's views must fail the view check with its own
# message, and the undamaged copy must pass.
set -u
views=$1
design=$2
work=$3
check="python3 flow/handoff/check_views.py $work $design --corners slow typical fast --modes func shift"
status=0

# $1: what is damaged, $2: the message expected, then the command that damages the copy
expect() {
  local name=$1 message=$2
  shift 2
  rm -rf "$work" && mkdir -p "$work"
  cp -l "$views"/* "$work"/
  ( cd "$work" && "$@" ) || { echo "check test $name: could not damage the copy"; status=1; return; }
  if $check > "$work.txt" 2>&1; then
    echo "check test $name: passed where it must fail"
    status=1
  elif ! grep -q -- "$message" "$work.txt"; then
    echo "check test $name: failed without '$message'"
    cat "$work.txt"
    status=1
  else
    echo "check test $name: fails as it must ($(grep -m1 -- "$message" "$work.txt"))"
  fi
}

# The copies are hard links, so each damage writes a new file: sed -i, cp
# --remove-destination and mv do, and nothing may write into a view in place.
expect missing "${design}_shift.sdc: missing or empty" rm "${design}_shift.sdc"
expect clock "clock pins \[\]" sed -i 's/^\( *\)clock : true/\1clock : false/' "${design}_typical.lib"
expect pin "ports without a pin" sed -i '0,/pin("scan_en")/s//pin("scan_enable")/' "${design}_slow.lib"
expect corner "fast clock-to-output" cp --remove-destination "${design}_slow.lib" "${design}_fast.lib"
expect spef "nets against the netlist" sed -i '/^\*D_NET/,/^\*END/d' "${design}_fast.spef"
expect lef "ports without a pin" sed -i '0,/^ *PIN scan_en$/s//  PIN scan_enable/' "${design}.lef"
expect sdc "sources another file" sed -i '1i source /dev/null' "${design}_func.sdc"
expect gds "no end of library" sh -c "head -c 4096 ${design}.gds > cut.gds && mv cut.gds ${design}.gds"

# the undamaged copy passes
rm -rf "$work" && mkdir -p "$work" && cp -l "$views"/* "$work"/
$check > "$work.txt" 2>&1 || { echo "check test: the undamaged copy fails"; cat "$work.txt"; status=1; }
rm -rf "$work"
exit $status
