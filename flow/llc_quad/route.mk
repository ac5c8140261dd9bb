# global route
export PRE_GLOBAL_ROUTE_TCL = flow/llc_quad/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/llc_quad/post_grt.tcl
# More rounds of rip-up than the default. A few gcell edges at the pins can
# stay a track or two over the share the global router may fill while free
# tracks remain, and detailed routing clears them (runs q33, q34), so global
# routing goes on with them; the router's violations and unrouted nets are
# gated after detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose -allow_congestion

# detailed route and GDS; the array macros have no layout of their own
export GDS_ALLOW_EMPTY = fakeram.*
