# In the band under the macro columns only every third strap pair joins the
# rails above 20 um. The band carries every east-west wire of the quadrant on
# M2 and M4, and each M2 to M5 stack leaves an M4 landing pad on a track at
# every rail, two of the twelve M4 tracks of a gcell column at each pair.
# Global routing overflowed by one track at exactly those columns (x 168.6 and
# 201.0). Only rails that run the whole width lose stacks, and every pair keeps
# its stacks below 20 um, so that the straps of the channels and the short rows
# under them stay joined to the band. The rails then run 16.2 um between feeds,
# which drops them by microvolts at the band's current.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_bottom [expr {min($column_bottom, [[$inst getBBox] yMin])}]
  }
}
set low [expr {20 * $dbu}]
set pitch [expr {5400 * $dbu / 1000}]

# strap pairs from west to east, and the rails that run the whole width
set pairs {}
set rails {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer eq "M5"} { lappend pairs [expr {[$sbox xMin] / $pitch}] }
      if {$layer eq "M2" && [$sbox xMax] - [$sbox xMin] > [$die dx] - 2 * $dbu} {
        dict set rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}] 1
      }
    }
  }
}
set pairs [lsort -integer -unique $pairs]

set removed 0
set stacks {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox yMax] > $column_bottom || [$sbox yMin] < $low} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      if {[[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
      if {![dict exists $rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]} continue
      if {[lsearch -exact $pairs [expr {[$sbox xMin] / $pitch}]] % 3 == 2} continue
      dict set stacks "[expr {([$sbox xMin] + [$sbox xMax]) / 2}],[expr {([$sbox yMin] + [$sbox yMax]) / 2}]" 1
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}

# the grid's patches of M3 and M4 at those stacks
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M3 M4}} continue
      if {[$sbox dx] > $dbu / 5 || [$sbox dy] > $dbu / 5} continue
      set center "[expr {([$sbox xMin] + [$sbox xMax]) / 2}],[expr {([$sbox yMin] + [$sbox yMax]) / 2}]"
      if {[dict exists $stacks $center]} { odb::dbSBox_destroy $sbox }
    }
  }
}
puts "band: $removed strap vias removed, [llength $pairs] strap pairs, [dict size $rails] full rails"

source flow/llc_quad/pins.tcl
