# global route
export PRE_GLOBAL_ROUTE_TCL = flow/llc_bank/pre_grt.tcl
