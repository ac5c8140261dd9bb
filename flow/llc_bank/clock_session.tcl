# The flow's own SDC names the slow library in set_driving_cell, which a
# session with the fast corner alone can't read, so the committed SDC is
# read behind the tree instead.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_DB) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
source flow/llc_bank/clock_report.tcl
