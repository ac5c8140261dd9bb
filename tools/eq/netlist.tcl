read_db $::env(EQ_ODB)
set block [ord::get_db_block]

# taps, fill and decaps carry no signal pin
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signal 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} { lappend physical $master }
}
puts "netlist: left out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(EQ_NETLIST)

# The scan outputs are stitched after placement and the RTL ties them low, so
# the checked copy goes without these ports. Their buffers are left unread.
foreach port [$block getBTerms] {
  if {[string match $::env(EQ_REMOVE_PORTS) [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells $physical $::env(EQ_CHECKED)
