# outline
export DIE_AREA = 0 0 214.272 241.92
export CORE_AREA = 0 0 214.272 241.92

# repair of the synthesized netlist
export PRE_FLOORPLAN_TCL = flow/common/dont_use.tcl

# scan flip-flops
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = flow/llc_quad/macros.tcl
# The nine columns leave 63.8 um of the width to four channels of 13 um and
# the check column's opening of 11.8 um at the east edge. With a 3.3 um
# opening, 442 nets had 126 tracks down to the band, and with 12 um channels,
# 476 nets had 436 tracks past the lower macros of the first channel. Halos of
# 0.4 um beside the pin edges keep the channels' rows 12 um long.
export MACRO_PLACE_HALO = 0.4 1.0

# taps and grid
export TAPCELL_TCL = flow/llc_quad/tapcell.tcl
export MACRO_ROWS_HALO_X = 0.4
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = flow/llc_quad/pdn.tcl

# Pins go in after the grid, so that none lands on an M2 rail, and the
# grid is thinned under the columns first.
export POST_PDN_TCL = flow/llc_quad/post_pdn.tcl
