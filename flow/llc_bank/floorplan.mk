# outline
# The trunk holds the 126.576 um tag partition and a lane of 30 um on each
# side, as the plan's track count asks: with lanes of 19.44 um, which the
# plan's quadrants (214.272 x 233.28 um) leave at 1.25:1, global routing
# overflowed in both lanes beside the north quadrants' pins. The width is
# then 615.168 um and the height at 1.25:1 is 492.48 um. A channel of at most
# 10 um between north and south quadrants needs quadrants 241.92 um tall,
# which leaves 8.64 um.
export DIE_AREA = 0 0 615.168 492.48
export CORE_AREA = 0 0 615.168 492.48

# repair of the synthesized netlist
export PRE_FLOORPLAN_TCL = flow/common/dont_use.tcl

# scan flip-flops and the chip mesh's tracks, macros, pins, taps and grid
export POST_FLOORPLAN_TCL = flow/llc_bank/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/llc_bank/macros.tcl
export POST_MACRO_PLACE_TCL = flow/llc_bank/pins.tcl
export TAPCELL_TCL = flow/llc_bank/tapcell.tcl
export PDN_TCL = flow/llc_bank/pdn.tcl
export POST_PDN_TCL = flow/llc_bank/mesh_tracks.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
