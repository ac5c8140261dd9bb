source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_1_route.def
# The frozen constraints may name a register that the change removes as the
# port budgets' reference, so the budgets are taken again on this database.
set ::clock_tree_built 1
source $::env(QUAD_SDC)
set_propagated_clock [all_clocks]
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
# An inverter whose routed wire is longer than IN_PLACE_REACH for each step of
# drive takes a larger size in place, where the sites to its right are free,
# where each via on its pins lands on the larger cell's pin too, and where no
# other net's M1 lies over the output bars that the larger size draws beyond
# the old cell. The sizes share the input pin, so the wires stay as routed.
source flow/llc_quad_eco/sites.tcl
index_sites {}
index_held_wiring
set reach [expr {int($::env(IN_PLACE_REACH) * $dbu)}]

proc pin_rects {master pin x y flipped} {
  set rects {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set low [$box yMin]
      set high [$box yMax]
      if {$flipped} { lassign [list [expr {[$master getHeight] - $high}] [expr {[$master getHeight] - $low}]] low high }
      lappend rects [list [expr {$x + [$box xMin]}] [expr {$y + $low}] [expr {$x + [$box xMax]}] [expr {$y + $high}]]
    }
  }
  return $rects
}

proc vias_over {net x1 y1 x2 y2} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} continue
    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
    if {[[$via getBottomLayer] getName] ne "M1"} continue
    set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} { lappend found [list $cx $cy] }
  }
  return $found
}

proc lands {points rects} {
  foreach point $points {
    lassign $point cx cy
    set on 0
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2} { set on 1 }
    }
    if {!$on} { return 0 }
  }
  return 1
}

set sized {}
foreach inst [$block getInsts] {
  if {![string match eco_cell_* [$inst getName]]} continue
  if {![regexp {^INVx(\d+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {[$output getWire] eq "NULL"} continue
  set needed [expr {min(([[$output getWire] getLength] + $reach - 1) / $reach, $::env(LARGEST_DRIVE))}]
  if {$needed <= $size} continue
  lassign [$inst getLocation] x y
  set flipped [expr {($y / $row_height) % 2}]
  set row [expr {$y / $row_height}]
  set width [[$inst getMaster] getWidth]
  set first [expr {($x + $width) / $site_width}]
  set box [$inst getBBox]
  set points_y [vias_over $output [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set points_a [vias_over $input [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set best ""
  for {set larger [expr {$size + 1}]} {$larger <= $needed} {incr larger} {
    set master [[ord::get_db] findMaster INVx$larger$flavour]
    set last [expr {($x + [$master getWidth]) / $site_width}]
    if {$last > $first && ![site_free $row $first $last]} break
    set others {}
    foreach rect [pin_rects $master Y $x $y $flipped] {
      lassign $rect x1 y1 x2 y2
      if {$x2 <= $x + $width} continue
      foreach entry [held_in [expr {max($x1, $x + $width) - $pitch}] $y1 [expr {$x2 + $pitch}] $y2] {
        if {[lindex $entry 1] eq "M1" && [lindex $entry 0] ne [$output getName]} { lappend others [lindex $entry 0] }
      }
    }
    if {[llength $others]} break
    if {![lands $points_y [pin_rects $master Y $x $y $flipped]] || ![lands $points_a [pin_rects $master A $x $y $flipped]]} break
    set best $master
  }
  if {$best eq ""} continue
  set last [expr {($x + [$best getWidth]) / $site_width}]
  $inst swapMaster $best
  if {$last > $first} { dict lappend taken_sites $row [list $first $last] }
  lappend sized "[$inst getName] INVx$size [$best getName]"
}
puts "eco: [llength $sized] new inverters sized up in place"
foreach line $sized { puts "eco: sized $line" }

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)

# DEF keeps no rules of global connection either: those of the grid again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
