# Input paths within 2 ps of missing setup on the extracted wires, with hold
# to spare at the fast corner, take the SLVT version of their buffers and
# delay cells, one cell at a time, while hold keeps half its margin. An SLVT cell has the same
# layout, so the routed database needs no new wiring. The extraction drops
# the router's patches from the database in memory, so this session only
# writes the list, and vt_apply.tcl swaps the cells in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/vt_choose.spef
write_spef $spef
foreach scene {slow fast} { read_spef -corner $scene $spef }
set ::clock_tree_built 1
source $::env(VT_SDC)
set_propagated_clock [all_clocks]
foreach scene {slow fast} { read_spef -corner $scene $spef }

# VT_FROM names the thresholds that may be swapped, LVT (L) by default; the
# tag partition's hold buffers on port paths are RVT (R)
set from [expr {[info exists ::env(VT_FROM)] ? $::env(VT_FROM) : "L"}]
set swappable "^((?:HB\\dxp67|BUF\\w+)_ASAP7_75t_)(?:[join $from |])\$"
set margin [expr {$::env(HOLD_SLACK_MARGIN) / 2.0}]
set swaps {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 2] {
  set pin [get_full_name [$end pin]]
  foreach point [[$end path] pins] {
    if {[get_property [get_pins $pin] slack_max] >= 2} break
    if {[catch { get_cells -of_objects $point } cell] || $cell eq ""} continue
    set master [get_property $cell ref_name]
    if {![regexp $swappable $master -> stem]} continue
    set hold [get_property [get_pins $pin] slack_min]
    replace_cell $cell ${stem}SL
    if {[get_property [get_pins $pin] slack_min] < $margin} {
      replace_cell $cell $master
      continue
    }
    lappend swaps [list [get_full_name $cell] ${stem}SL]
  }
}
set file [open $::env(RESULTS_DIR)/vt_swaps.txt w]
foreach swap $swaps { puts $file $swap }
close $file
puts "vt: [llength $swaps] cells to SLVT, setup [worst_slack -max -scene slow] hold [worst_slack -min -scene fast]"
