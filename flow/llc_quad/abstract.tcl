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
set spef ""
if {[string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/abstract_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The SDC sets the loads, so the extracted wires are read again behind it.
set ::clock_tree_built 1
read_sdc $sdc
if {$spef ne ""} { read_spef $spef }
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name llc_quad_$corner $views/llc_quad_$corner.lib
report_clock_skew > $views/skew_$corner.rpt
report_checks -path_delay min_max -group_path_count 5 > $views/paths_$corner.rpt

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/llc_quad.lef
}
