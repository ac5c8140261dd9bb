# The straps over the two macro columns reach only the macros' M4 pins,
# because no cell row lies under them, so each column was a piece of its own
# on both supplies. An M4 link for each supply runs across the whole die in
# the opening of the lower seam, centred on a rail of its own net, so the
# rails' via stacks on either side stay clear of it. It joins every strap of
# its net over the columns and the halos, and the core's stacks where it lies
# on the rail. The links are of the least width, because links 0.12 um wide
# would need 0.072 um to the macros and the seam can't hold two of them.
# They only join the pieces, each of which has supply pins of its own.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set half_width [expr {int(0.012 * $dbu)}]
set links {VSS 84.24 VDD 84.51}

# rail span of the rows
set rows_low [$die xMax]
set rows_high [$die xMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_low [expr {min($rows_low, [$box xMin])}]
  set rows_high [expr {max($rows_high, [$box xMax])}]
}

# the grid's own M4 to M5 via
set via NULL
foreach candidate [$block getVias] {
  if {[$candidate getName] eq "VIA45_1_2_58_58"} { set via $candidate }
}
if {$via eq "NULL"} { error "pdn links: no M4 to M5 via in the grid" }
set m4 [[$block getTech] findLayer M4]

foreach {name height} $links {
  set net [$block findNet $name]
  set y [expr {int(round($height * $dbu))}]
  set crossings {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] > $y || [$box yMax] < $y} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x < $rows_low || $x > $rows_high} { lappend crossings $x }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $m4 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
  foreach x $crossings { odb::dbSBox_create $swire $via $x $y STRIPE }
  puts "pdn links: $name on M4 at $height um joins [llength $crossings] straps outside the rows"
}
