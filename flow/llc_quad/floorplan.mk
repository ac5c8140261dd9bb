# outline
export DIE_AREA = 0 0 255.312 233.28
export CORE_AREA = 0 0 255.312 233.28

# repair of the synthesized netlist
export PRE_FLOORPLAN_TCL = flow/common/dont_use.tcl

# scan flip-flops
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = flow/llc_quad/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0

# taps and grid
export TAPCELL_TCL = flow/llc_quad/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = flow/llc_quad/pdn.tcl

# Pins go in after the grid, so that none lands on an M2 rail.
export POST_PDN_TCL = flow/llc_quad/pins.tcl
