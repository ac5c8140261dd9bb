# global route
export PRE_GLOBAL_ROUTE_TCL = flow/llc_quad/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/llc_quad/post_grt.tcl
# more rounds of rip-up than the default
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# detailed route and GDS; the array macros have no layout of their own
export GDS_ALLOW_EMPTY = fakeram.*
