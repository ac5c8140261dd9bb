# macros join the register tree
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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

# Each macro gets a buffer of its own at its clock pin, fed by a second buffer
# beside a tap of the tree. The six taps whose estimated arrival, with the wire
# and the two buffers, comes nearest the register mean are each timed in turn,
# and the best is kept. Joined to the nearest leaf's feed instead, four macros
# shared one net and took the clock 300 ps late. Hung on the tap without the
# second buffer, the wires up to the check macros (130 um) loaded the tap and
# made the command registers below it 20 ps late, which broke their hold.
proc candidate_taps {taps x y target count} {
  set ranked {}
  foreach tap $taps {
    lassign $tap net tx ty arrival
    set length [expr {(abs($tx - $x) + abs($ty - $y)) / 1000.0}]
    set estimate [expr {$arrival + 36.0 + 0.03 * $length + 0.0017 * $length * $length}]
    lappend ranked [list [expr {abs($estimate - $target) + 0.2 * $length}] [lrange $tap 0 2]]
  }
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }]
}

proc join_tap {driver tap} {
  lassign $tap net x y
  set input [$driver findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  $driver setLocation $x $y
}

set tries 6
set joins {}
set index 0
foreach pin $::macro_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set driver [odb::dbInst_create $block $buffer_master macro_clock_driver_$index]
  set net [odb::dbNet_create $block macro_clock_feed_$index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  $driver setPlacementStatus PLACED
  lappend joins [list $pin $driver [candidate_taps $taps $x $y $target $tries] {}]
  incr index
}
for {set try 0} {$try < $tries} {incr try} {
  foreach join $joins {
    lassign $join pin driver candidates
    join_tap $driver [lindex $candidates $try]
  }
  estimate_parasitics -placement
  set joins [lmap join $joins {
    lassign $join pin driver candidates errors
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    list $pin $driver $candidates [concat $errors [expr {abs($arrival - $target)}]]
  }]
}
foreach join $joins {
  lassign $join pin driver candidates errors
  set best [lindex [lsort -real -index 1 [lmap tap $candidates error $errors { list $tap $error }]] 0]
  join_tap $driver [lindex $best 0]
  puts [format "cts: %s joins %s, %.1f ps from the register mean" [[$pin getInst] getName] \
    [[lindex [lindex $best 0] 0] getName] [lindex $best 1]]
}
detailed_placement
estimate_parasitics -placement

# Port delays follow the tree from here on.
set ::clock_tree_built 1
source $::env(QUAD_SDC)

# Every input port misses hold at the fast corner by 40 to 50 ps, mostly the
# clock derates between the reference register and the port register, while
# setup at the slow corner leaves it about 100 ps. Only cells that are at most
# about twice as slow at the slow corner fit that window, which the LVT delay
# cells do (1.78) and the RVT buffers do not (1.9 to 2.0). The platform bars
# the delay cells, so the repair had chained three or four buffers on each
# input (1,927 in all), and they crowded the pins. For the hold repair the
# LVT delay cells are freed and the RVT buffers barred.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
set slow_buffers [get_lib_cells */BUF*_ASAP7_75t_R]

proc repair_hold {delay_cells slow_buffers} {
  unset_dont_use $delay_cells
  set_dont_use $slow_buffers
  repair_timing_helper -hold
  unset_dont_use $slow_buffers
  set_dont_use $::env(DONT_USE_CELLS)
}

source flow/llc_quad/hold.tcl
puts "cts: [inputs_to_lvt] cells of the input paths to LVT"

# Setup first, then hold, then setup again: in one call the repair took back
# its hold fixes on port inputs and left their weak buffers as they were. The
# last setup pass undoes some of those, and a second hold pass ends it, since
# the inputs it leaves still have 15 to 20 ps of setup slack.
repair_timing_helper -setup
repair_hold $delay_cells $slow_buffers
repair_timing_helper -setup
repair_hold $delay_cells $slow_buffers
detailed_placement
check_placement -verbose

set summary_stage cts
source flow/common/report_summary.tcl
