source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 5_route.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
