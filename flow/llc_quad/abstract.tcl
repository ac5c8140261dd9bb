# Timing view of the quadrant at one corner, and its LEF. Each corner runs in a
# session of its own, because with several corners loaded every view takes the
# slow corner's clock-to-output. The constraints are the function SDC without
# its driving cells, which write_timing_model would add into every arc from an
# input, clock included.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

set corner $::env(CORNERS)
set views $::env(ABSTRACT_DIR)
file mkdir $views
set file [open $::env(QUAD_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell}]
close $file
set sdc $views/llc_quad_$corner.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $stage]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name llc_quad_$corner $views/llc_quad_$corner.lib
report_clock_skew > $views/skew_$corner.rpt
report_checks -path_delay min_max -group_path_count 5 > $views/paths_$corner.rpt

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/llc_quad.lef
}
