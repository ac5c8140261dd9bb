# scan chains
export POST_GLOBAL_PLACE_TCL = flow/llc_tag/global_place.tcl
export SCAN_CHAINS = 20

# placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
