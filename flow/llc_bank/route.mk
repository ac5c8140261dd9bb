# global route
export PRE_GLOBAL_ROUTE_TCL = flow/llc_bank/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = flow/llc_bank/post_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose

# The flow's own drop analysis stops on the M8 and M9 straps, which the
# platform gives no resistance; the sign-off command measures the drop from
# the bumps instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# GDS, merged with each partition's own once it exists
export ADDITIONAL_GDS = $(wildcard $(BANK_QUAD_GDS) $(BANK_TAG_GDS))
