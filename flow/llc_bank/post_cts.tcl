# macros join the register tree
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
estimate_parasitics -placement

# register mean arrival at the slow corner, partitions and macros aside
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}
set target [register_mean clk]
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

# Each macro gets a buffer of its own at its clock pin, fed from a tap of the
# tree. The six taps whose estimated arrival, with the wire and the buffer,
# comes nearest the register mean are each timed in turn, and the best is kept.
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
  lappend joins [list $pin $buffer [candidate_taps $taps $x $y $target $tries] {}]
  incr index
}
for {set try 0} {$try < $tries} {incr try} {
  foreach join $joins {
    lassign $join pin buffer candidates
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [lindex $candidates $try]
  }
  estimate_parasitics -placement
  set joins [lmap join $joins {
    lassign $join pin buffer candidates errors
    set arrival [get_property [get_pins [[$pin getInst] getName]/clk] arrival_max_rise]
    list $pin $buffer $candidates [concat $errors [expr {abs($arrival - $target)}]]
  }]
}
foreach join $joins {
  lassign $join pin buffer candidates errors
  set best [lindex [lsort -real -index 1 [lmap tap $candidates error $errors { list $tap $error }]] 0]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best 0]
  puts [format "cts: %s joins %s, %.1f ps from the register mean" [[$pin getInst] getName] \
    [[lindex $best 0] getName] [lindex $best 1]]
}
# axi_clk follows clk
# The two clocks are timed together, but the tree builder balances each on its
# own, and the small axi_clk tree ends hundreds of ps ahead of the clk tree.
# Buffers between the axi_clk port and its tree bring the mean arrival of its
# registers to within 10 ps of that of clk.
set axi_net [[$block findBTerm axi_clk] getNet]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set delay_x [expr {[$port_box xMax] + 2000}]
set delay_y [$port_box yMin]
set delays 0
set gap [expr {$target - [register_mean axi_clk]}]
while {$gap > 10.0 && $delays < 80} {
  set loads [$axi_net getITerms]
  set buffer [odb::dbInst_create $block $delay_master axi_clock_delay_$delays]
  set net [odb::dbNet_create $block axi_clock_delayed_$delays]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $axi_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $delay_x $delay_y
  $buffer setPlacementStatus PLACED
  incr delays
  estimate_parasitics -placement
  set gap [expr {$target - [register_mean axi_clk]}]
}
puts [format "cts: axi_clk delayed by %d buffers, its register mean %.1f ps from that of clk" $delays [expr {-$gap}]]

# partitions' registers meet the top's
# The tree builder balances a partition's pin against the longest clock path
# of its view, while its registers lie around the middle of the view's range,
# 30 to 70 ps earlier in a quadrant. Each pin gets buffers until the middle of
# its view's insertion delay meets the register mean.
source flow/llc_bank/insertion.tcl
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [string match fakeram* $master]} continue
  set name [$inst getName]
  set pin [$inst findITerm clk]
  set insertion [view_insertion [partition_view $master slow]]
  set pin_box [$pin getBBox]
  set added 0
  set early [expr {$target - $insertion - [get_property [get_pins $name/clk] arrival_max_rise]}]
  while {$early > 10.0 && $added < 20} {
    set buffer [odb::dbInst_create $block $delay_master ${name}_clock_delay_$added]
    set net [odb::dbNet_create $block ${name}_clock_delayed_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
    set early [expr {$target - $insertion - [get_property [get_pins $name/clk] arrival_max_rise]}]
  }
  puts [format "cts: %s clock pin delayed by %d buffers, its registers %.1f ps from the register mean" \
    $name $added [expr {-$early}]]
}

detailed_placement
estimate_parasitics -placement

# Port delays follow the tree from here on.
set ::clock_tree_built 1
source $::env(BANK_SDC)

# Every input loses about a tenth of the tree's depth to the early and late
# derates on hold, since its reference pin shares no credited path with the
# register that captures it. The platform's *xp* pattern bars the hold buffers
# with the weak cells, and each gives 2.5 times the delay of a BUFx2, so they
# are freed for hold repair, and the repair may add more buffers than its
# default share.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

# Setup first, then hold, then setup again: in one call the repair took back
# its hold fixes on port inputs.
repair_timing_helper -setup
repair_timing_helper -hold -max_buffer_percent 40
repair_timing_helper -setup
detailed_placement
check_placement -verbose

source flow/llc_bank/clock_report.tcl

set summary_stage cts
source flow/common/report_summary.tcl
