# the threshold swaps that vt_choose.tcl chose, on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set file [open $::env(RESULTS_DIR)/vt_swaps.txt]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  replace_cell [get_cells $name] $master
  incr count
}
close $file
puts "vt: $count cells swapped"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
