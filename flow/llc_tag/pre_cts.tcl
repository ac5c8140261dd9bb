# clock wires on M5
set_wire_rc -clock -layer M5

# The macros' clock pins (clk on the tag macros, rclk and wclk on the state
# register file) leave the clock net while the tree is built, or the tree
# builder gives them a tree of their own that runs well ahead of the
# registers. post_cts.tcl joins them to the register tree.
set ::macro_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} { lappend pins $iterm }
  }
  foreach iterm $pins { $iterm disconnect }
  lappend ::macro_clock_pins [list $inst $pins]
}
puts "cts: clock pins of [llength $::macro_clock_pins] macros taken off the clock net"
