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
