# The scan enable's buffer tree was built on placement estimates that cross
# the macro columns, and some of its buffers were legalized into the tops of
# the channels, 170 um above the band, where they drive buffers in the next
# channel. No layer runs horizontally over the macros, so the router took
# such a net straight over them (58 gcell edges with no track at all). A
# buffer of that tree that stands above the band and shares a net with a pin
# in another column of the quadrant is moved down into the band, and the net
# then runs down its channel and along the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_bottom [[$block getDieArea] yMax]
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column_bottom [expr {min($column_bottom, [$box yMin])}]
  lappend columns [list [$box xMin] [$box xMax]]
}

# the gap between macro columns, or the macro column itself, that x falls in
proc column_of {x columns} {
  set edges [lsort -integer -unique [concat {*}$columns]]
  set index 0
  foreach edge $edges {
    if {$x < $edge} break
    incr index
  }
  return $index
}

proc upper_columns {net column_bottom columns} {
  set found {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$y >= $column_bottom} { dict set found [column_of $x $columns] 1 }
  }
  return [dict keys $found]
}

set tree {}
set front [list [[$block findBTerm scan_en] getNet]]
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $tree $inst] >= 0} continue
    lappend tree $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
    }
  }
}

set moved 0
set band_top [expr {$column_bottom - 2 * $dbu}]
foreach inst $tree {
  lassign [$inst getLocation] x y
  if {$y < $column_bottom} continue
  set reach {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend reach {*}[upper_columns [$iterm getNet] $column_bottom $columns]
    }
  }
  if {[llength [lsort -unique $reach]] < 2} continue
  $inst setLocation $x $band_top
  incr moved
}
puts "scan enable: $moved of [llength $tree] buffers moved down into the band"
if {$moved} {
  detailed_placement
  check_placement
}

# Global routing keeps back 0.15 of the tracks on M3 and M5, the only ways
# down the channels and the opening (at the platform's 0.25 the channels fell
# short by a track at the seam between their upper and lower macros, 480 nets
# over 477 tracks in the fourth). M2 and M4 keep nothing back: the band under
# the columns is the only way east and west, and with 0.05 kept back 30 gcell
# edges at the port registers and the opening's mouth went one track over,
# each with free tracks left. The placer still sees the platform's figure.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M2 0
set_global_routing_layer_adjustment M4 0

# The router writes a congestion report only where edges are over, so the
# last run's reports go, and an empty one stands for a clean route.
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] { file delete $report }
close [open $::env(REPORTS_DIR)/congestion.rpt w]
