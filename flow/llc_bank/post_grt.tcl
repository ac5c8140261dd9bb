set summary_stage grt
source flow/common/report_summary.tcl
