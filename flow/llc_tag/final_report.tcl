# Slack at each corner on extracted wires, router violations, unrouted nets
# and hold buffers of the routed partition. The make rule fails when one of
# these lines is missing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set out $::env(REPORTS_DIR)/final_summary.rpt
set file [open $out w]

# extracted wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/final_report.spef
write_spef $spef
foreach scene {slow fast} { read_spef -corner $scene $spef }
file delete $spef
set_propagated_clock [all_clocks]

# slack
foreach scene {slow fast} {
  foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side -scene $scene]
    set total [total_negative_slack -$side -scene $scene]
    puts $file [format "%s %s wns %.1f ps tns %.1f ps" $scene $check $worst $total]
  }
}

# router violations of the last detailed route, the ECO's
set report $::env(REPORTS_DIR)/eco_drc.rpt
if {[file exists $report]} {
  set drc [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  puts $file "router violations $violations"
}

# Signal nets with two or more pins and no wire.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts $file "unrouted nets $unrouted"

# hold buffers
set hold 0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] && ![string match eco_hold* [$inst getName]]} continue
  set master [$inst getMaster]
  incr hold
  set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
puts $file [format "hold buffers %d, %.1f um2" $hold $hold_area]
close $file
