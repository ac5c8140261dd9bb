# Slack of the routed bank at each corner on its extracted parasitics, the
# router's markers, unrouted nets and utilization, into final_summary.rpt.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The stock report reads the SPEF once for all corners, which left fast-corner
# hold a few ps off the sign-off figure; each corner reads it here.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} { error "no extracted parasitics: $spef" }
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Port delays count from this layout's mean clock arrival, as at sign-off.
# 6_final.sdc keeps the reference register that the route stage chose, and the
# routed repair may move that register's clock: in top b16 it came to arrive
# 146 ps after an input register's, and every input path read 49 ps short
# of what sign-off run llc_bank.c9 measured.
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]

set summary [open $::env(REPORTS_DIR)/final_summary.rpt w]

# worst and total negative slack of each corner and side
proc checks {args} {
  set scratch $::env(REPORTS_DIR)/final_checks.tmp
  report_checks {*}$args > $scratch
  set file [open $scratch]
  set text [read $file]
  close $file
  file delete $scratch
  return $text
}

foreach corner {slow fast} {
  foreach side {max min} {
    set total 0.0
    set ends [checks -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -format end]
    foreach {match slack} [regexp -all -inline {(-[\d.]+) \(VIOLATED\)} $ends] {
      set total [expr {$total + $slack}]
    }
    set worst [checks -path_delay $side -scenes $corner -group_path_count 1 -format end]
    set slacks [lmap {match value} [regexp -all -inline {(-?[\d.]+) \((?:VIOLATED|MET)\)} $worst] { set value }]
    set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts $summary [format "%s %s WNS %s ps TNS %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack $total]
  }
}

# router markers left by the last detailed route
set markers 0
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc]} {
  set file [open $drc]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  puts $summary "router markers $markers"
}

# signal nets with pins to join and no wire
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts $summary "unrouted nets $unrouted"

# cells, taps and macros over the core; fill aside
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
puts $summary [format "utilization %.1f%%" [expr {100.0 * $used / $core_area}]]
close $summary
