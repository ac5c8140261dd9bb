# global route
export PRE_GLOBAL_ROUTE_TCL = flow/llc_tag/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/llc_tag/post_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
