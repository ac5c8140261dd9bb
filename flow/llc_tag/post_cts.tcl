# macros join the register tree
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
estimate_parasitics -placement

# register mean arrival at the slow corner
set period [get_property [lindex [all_clocks] 0] period]
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < 0 || $arrival > $period} continue
  set sum [expr {$sum + $arrival}]
  incr count
}
set target [expr {$sum / $count}]
puts "cts: register mean arrival [format %.1f $target] ps"

# Tree nets that a macro may join: outputs of the tree's buffers, with their
# arrival, on branches that no clock gate has passed.
set taps {}
set front [list [[$block findBTerm clk] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne [$buffer_master getName]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend front $output
    lassign [$inst getLocation] x y
    lappend taps [list $output $x $y [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
}

# Each macro gets a buffer of its own beside its clock pins, fed from a tap of
# the tree. The six taps whose estimated arrival, with the wire and the
# buffer, comes nearest the register mean are each timed in turn, and the
# best is kept.
proc candidate_taps {taps x y target count} {
  set ranked {}
  foreach tap $taps {
    lassign $tap net tx ty arrival
    set length [expr {(abs($tx - $x) + abs($ty - $y)) / 1000.0}]
    set estimate [expr {$arrival + 18.0 + 0.03 * $length + 0.0017 * $length * $length}]
    lappend ranked [list [expr {abs($estimate - $target) + 0.2 * $length}] $net]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

proc macro_arrival {pins} {
  set pin [lindex $pins 0]
  get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
}

set tries 6
set joins {}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry macro pins
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # The grid has no M5 strap over a macro's halo, so the first sites beside a
  # macro draw their current along 5 um of M2 rail. A buffer placed there
  # (x = 17.9 um) read 0.7526% of static drop in run llc_tag.s7, against
  # 0.69% for its neighbours. It goes 4 um further from the macro, nearer the
  # first strap of the rows.
  set macro_box [$macro getBBox]
  set centre [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set shift [expr {int(4.0 * [$block getDbUnitsPerMicron])}]
  set x [expr {$x < $centre ? $x - $shift : $x + $shift}]
  # The die's top row draws its VSS current along the M2 rail from the
  # straps beside the macro halo: a buffer legalized there (y = 252.45 um)
  # read 0.857% of VSS drop in run llc_tag.s12. The buffers stay 5 um inside
  # the core's top and bottom edges.
  set core_box [$block getCoreArea]
  set edge [expr {int(5.0 * [$block getDbUnitsPerMicron])}]
  set y [expr {min(max($y, [$core_box yMin] + $edge), [$core_box yMax] - $edge)}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend joins [list $pins $buffer [candidate_taps $taps $x $y $target $tries] {}]
  incr index
}
for {set try 0} {$try < $tries} {incr try} {
  foreach join $joins {
    lassign $join pins buffer candidates
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $candidates $try]
  }
  estimate_parasitics -placement
  set joins [lmap join $joins {
    lassign $join pins buffer candidates errors
    list $pins $buffer $candidates [concat $errors [expr {abs([macro_arrival $pins] - $target)}]]
  }]
}
foreach join $joins {
  lassign $join pins buffer candidates errors
  set best [lindex [lsort -real -index 1 [lmap tap $candidates error $errors { list $tap $error }]] 0]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best 0]
  puts [format "cts: %s joins %s, %.1f ps from the register mean" [[[lindex $pins 0] getInst] getName] \
    [[lindex $best 0] getName] [lindex $best 1]]
}
detailed_placement
estimate_parasitics -placement

# Port delays follow the tree from here on.
set ::clock_tree_built 1
source $::env(TAG_SDC)

# Setup first, then hold, then setup again: in one call the repair took back
# its hold fixes on port inputs and left their weak buffers as they were.
repair_timing_helper -setup
repair_timing_helper -hold

# Hold repair put weak buffers where a request bit fans out to the sixteen
# queue entries, and setup repair leaves them be. Where such a buffer lies on
# a late path and its endpoints keep 15 ps of hold at the fast corner, it is
# made a BUFx6f, which took the slow corner's setup TNS from -17.4 to -8.7 ns
# on the SLVT tree while the scan flip-flops were still barred from repair.
set resized 0
foreach inst [get_cells hold*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  if {[get_property $output slack_max] >= 0} continue
  set early [find_timing_paths -through $output -path_delay min -scenes fast]
  if {[get_property $early slack] < 15} continue
  regsub {BUFx[0-9a-z]+_} [get_property $inst ref_name] BUFx6f_ stronger
  replace_cell $inst $stronger
  incr resized
}
puts "cts: $resized hold buffers on late paths made stronger"
estimate_parasitics -placement

repair_timing_helper -setup
detailed_placement
check_placement -verbose

set summary_stage cts
source flow/common/report_summary.tcl
