# global route of the placed bank with the route stage's settings, for its overflow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
source flow/llc_bank/pre_grt.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/place_grt_congestion.rpt -allow_congestion -verbose
