source flow/common/scan_swap.tcl

source flow/llc_bank/mesh_tracks.tcl
