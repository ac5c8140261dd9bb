# scan chains and spares
export POST_GLOBAL_PLACE_TCL = flow/llc_quad/global_place.tcl
export SCAN_CHAINS = 3
export SPARE_PITCH = 45

# placement
export PRE_GLOBAL_PLACE_TCL = flow/llc_quad/registers.tcl
export PLACE_DENSITY = 0.50

# repair after placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/common/dont_use.tcl
export TNS_END_PERCENT = 100
