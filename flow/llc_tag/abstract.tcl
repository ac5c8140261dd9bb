# Timing view of the placed partition at one corner, and its LEF. Each corner
# runs in a session of its own, because with several corners loaded every
# view takes the slow corner's clock-to-output. The constraints are the
# function SDC without its driving cells, which write_timing_model would add
# into every arc from an input.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set corner $::env(CORNERS)
set views $::env(ABSTRACT_DIR)
file mkdir $views
set sdc [open $::env(ABSTRACT_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell}]
close $sdc
set copy [open $views/$::env(DESIGN_NAME)_abstract.sdc w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $views/$::env(DESIGN_NAME)_abstract.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
