source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_1_route.def
read_sdc $::env(ECO_START_SDC)
set block [ord::get_db_block]

# DEF keeps no dont_touch, so the spares that still sit on their tie cell get it back.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]]} { set tied 0 }
  }
  if {$tied} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "eco: $spares spares kept"

# new inverters with long routed wires
# An INVx2 has the pins of an INVx1 in the same places and one site more, so
# a new INVx1 that drives more routed wire than WIRE_LIMIT takes it where the
# site to its right is free, and its wires stay as routed.
source flow/llc_quad_eco/sites.tcl
index_sites {}
set stronger [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set sized 0
foreach inst [$block getInsts] {
  if {![string match eco_cell_* [$inst getName]] || [[$inst getMaster] getName] ne "INVx1_ASAP7_75t_L"} continue
  set wire [[[$inst findITerm Y] getNet] getWire]
  if {$wire eq "NULL" || [$wire getLength] < $::env(WIRE_LIMIT) * $dbu} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  set site [expr {($x + [[$inst getMaster] getWidth]) / $site_width}]
  if {![site_free $row $site [expr {$site + 1}]]} continue
  $inst swapMaster $stronger
  dict lappend taken_sites $row [list $site [expr {$site + 1}]]
  incr sized
}
puts "eco: $sized new inverters to INVx2"

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)

# DEF keeps no rules of global connection either: those of the grid again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
