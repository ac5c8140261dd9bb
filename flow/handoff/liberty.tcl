# timing view of the routed level at one corner, and its LEF from the slow
# session; each corner runs in a session of its own
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)
set name $::env(DESIGN_NAME)
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)

# The view is written from the function constraints without their driving
# cells, because write_timing_model would add the driving cell into every
# arc from an input, the clock's included.
set file [open $::env(HANDOFF_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $file] "\n"] {^\s*set_driving_cell}]
close $file
set sdc $::env(HANDOFF_WORK)/${name}_$corner.sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${name}_$corner $out/${name}_$corner.lib
report_checks -path_delay min_max -group_path_count 5 > $::env(HANDOFF_WORK)/paths_$corner.rpt

if {$corner eq "slow"} {
  source flow/handoff/lef.tcl
}
