# clock wires on M5
set_wire_rc -clock -layer M5

# The macros' clock pins leave the clock net while the tree is built, or the
# tree builder gives them a tree of their own that runs well ahead of the
# registers. post_cts.tcl joins them to the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins $pin
  $pin disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the clock net"

# Each slice's read clock gate drives the data bits' registers in its channel
# and the check bits' registers in the opening east of the check column, up to
# 190 um apart. That branch took 200 ps below the gate, and the tree padded
# every other branch to match, which put 385 ps of latency on every register.
# A copy of the gate, on the same enable, clocks the check bits from the opening.
set block [ord::get_db_block]
set opening [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set opening [expr {min($opening, [[$inst getBBox] xMax])}]
  }
}
set copies 0
foreach gate [$block getInsts] {
  if {![string match *u_icg_raw8.u_icg [$gate getName]]} continue
  set far {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {$x >= $opening} { lappend far $iterm }
  }
  if {![llength $far]} continue
  set copy [odb::dbInst_create $block [$gate getMaster] check_clock_gate_$copies]
  foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set net [odb::dbNet_create $block check_clock_$copies]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  incr copies
}
if {$copies} { detailed_placement }
puts "cts: $copies read clock gates copied for the check bits"
