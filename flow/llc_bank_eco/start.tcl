# The top's routed database as signed off, without its fill, as the start of
# the routed repair on the changed quadrant's views.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 5_route.sdc
remove_fillers
write_db $::env(RESULTS_DIR)/6_0_eco.odb
