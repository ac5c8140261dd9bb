# clock wires on M5
set_wire_rc -clock -layer M5

# The near way and buffer macros leave the clock net while the tree is built,
# or the tree builder gives them a tree of their own that runs well ahead of
# the registers. post_cts.tcl joins them to the register tree. The partitions
# stay on the net.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins $pin
  $pin disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
