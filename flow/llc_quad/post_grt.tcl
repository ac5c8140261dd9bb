# Hold on the global routes, with the LVT delay cells and without the RVT
# buffers, as after the tree. The flow's own repair bars the delay cells again
# and left the inputs 5 to 6 ps short. The port delays are taken again from the
# clock as routed, as sign-off takes them.
set ::clock_tree_built 1
source $::env(QUAD_SDC)
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
set slow_buffers [get_lib_cells */BUF*_ASAP7_75t_R]
global_route -start_incremental
source flow/llc_quad/hold.tcl
puts "grt: [inputs_to_lvt] cells of the input paths to LVT"
unset_dont_use $delay_cells
set_dont_use $slow_buffers
repair_timing_helper -hold
puts "grt: [patch_hold 200] delay cells stepped up or added"
unset_dont_use $slow_buffers
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
estimate_parasitics -global_routing

set summary_stage grt
source flow/common/report_summary.tcl
