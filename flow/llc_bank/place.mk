# Scan chains 32 to 46 take the clk flip-flops and chain 47 those on axi_clk.
# Every chain starts and ends at the west end of its band, nearest the scan pins.
export POST_GLOBAL_PLACE_TCL = flow/llc_bank/global_place.tcl
export SCAN_DOMAINS = clk 15 axi_clk 1
export SCAN_FIRST_CHAIN = 32
export SCAN_END = west

# placement
export PRE_GLOBAL_PLACE_TCL = flow/llc_bank/registers.tcl
export PLACE_DENSITY = 0.55

# repair after placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/common/dont_use.tcl
export TNS_END_PERCENT = 100
