# Timing view of the routed partition at one corner, and its LEF. Each corner
# runs in a session of its own, because with several corners loaded every
# view takes the slow corner's clock-to-output. The constraints are the
# function SDC without its driving cells, which write_timing_model would add
# into every arc from an input, clock included.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

set corner $::env(CORNERS)
set views $::env(ABSTRACT_DIR)
file mkdir $views
set sdc [open $::env(ABSTRACT_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $sdc] "\n"] {^\s*set_driving_cell}]
close $sdc
set copy $views/$::env(DESIGN_NAME)_$corner.sdc
set sdc [open $copy w]
puts $sdc [join $lines "\n"]
close $sdc

# routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/abstract_$corner.spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $copy
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
report_clock_skew > $views/skew_$corner.rpt
report_checks -path_delay min_max -group_path_count 5 > $views/paths_$corner.rpt

# The grid's rails overhang the die by half their width, and the blockage
# over each layer followed them 0.023 um past the north and south edges,
# which covered the outer end of every edge pin from the top's side. Every
# blockage is clipped to the die.
if {$corner eq "slow"} {
  set lef $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set file [open $lef]
  set text [split [read $file] "\n"]
  close $file
  set inside 0
  set clipped {}
  foreach line $text {
    if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
    if {[regexp {^\s*END\s*$} $line]} { set inside 0 }
    if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
      set x1 [expr {max($x1, 0.0)}]
      set y1 [expr {max($y1, 0.0)}]
      set x2 [expr {min($x2, $width)}]
      set y2 [expr {min($y2, $height)}]
      set line [format "%s%.3f %.3f %.3f %.3f ;" $lead $x1 $y1 $x2 $y2]
    }
    lappend clipped $line
  }
  set file [open $lef w]
  puts -nonewline $file [join $clipped "\n"]
  close $file
}
file delete $spef
