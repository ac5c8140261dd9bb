# Summary of the routed quadrant. CI reads every line of it, so each line is
# written by this script and a line that is missing means a step failed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set summary [open $::env(REPORTS_DIR)/final_summary.rpt w]

# extracted wires, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/final_summary.spef
write_spef $spef
foreach scene {slow fast} { read_spef -corner $scene $spef }

# The port delays follow the routed clock, as in sign-off. The SDC sets the
# loads, so the wires are read again behind it.
set ::clock_tree_built 1
source $::env(QUAD_SDC)
set_propagated_clock [all_clocks]
foreach scene {slow fast} { read_spef -corner $scene $spef }

# slack
foreach scene {slow fast} {
  foreach {side check} {max setup min hold} {
    puts $summary [format "%s %s wns %.1f ps tns %.1f ps" $scene $check \
      [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap} \
  > $::env(REPORTS_DIR)/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap} \
  > $::env(REPORTS_DIR)/final_hold.rpt

# router violations of the last detailed route, the ECO's
set drc [open $::env(REPORTS_DIR)/eco_drc.rpt]
puts $summary "router violations [regexp -all -line {^\s*violation type} [read $drc]]"
close $drc

# Signal and clock nets with two or more pins and no wire.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts $summary "unrouted nets $unrouted"

set count 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] && ![string match eco_hold* [$inst getName]]} continue
  set master [$inst getMaster]
  incr count
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
puts $summary [format "hold buffers %d, %.1f um2" $count $area]
close $summary
