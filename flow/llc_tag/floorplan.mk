# outline
# Three tag macros stacked on each side set the height (3 x 84 um). At the
# planned 110 um width the first placement filled 68% and overflowed global
# routing. The width is set for 60% at placement, which leaves about four
# points for the clock tree, hold buffers and later repair within the 64%.
export DIE_AREA = 0 0 126.576 252.72
export CORE_AREA = 0 0 126.576 252.72

# pins, macros, taps and grid
export POST_MACRO_PLACE_TCL = flow/llc_tag/pins.tcl
export MACRO_PLACEMENT_TCL = flow/llc_tag/macros.tcl
export TAPCELL_TCL = flow/llc_tag/tapcell.tcl
export PDN_TCL = flow/llc_tag/pdn.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# scan flip-flops
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# supply links between the macro columns and the core
export POST_PDN_TCL = flow/llc_tag/pdn_links.tcl
