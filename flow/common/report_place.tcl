# timing and routability of the placed block; setup is worst at the slow corner, hold at the fast one
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement
set out $::env(REPORTS_DIR)/place_summary.rpt

report_worst_slack -max > $out
report_tns -max >> $out
report_worst_slack -min >> $out
report_tns -min >> $out
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/place_setup.rpt
report_failing_paths -format tsv -max_count 400 -file $::env(REPORTS_DIR)/place_failing.tsv -scene slow
check_routability -report_file $::env(REPORTS_DIR)/place_congestion.rpt >> $out
