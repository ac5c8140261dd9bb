# The station and alignment registers of each quadrant's read bus start
# beside its read pins, level with them, and are held there through global
# placement. Left to the placer, they spread over the trunk's width on the
# way to the response select, so each bus crossed the lanes and the near way
# or the tag partition before it was registered.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc is_register {inst} { string match SDF* [[$inst getMaster] getName] }

# Registers go in columns of 3 um from 2 um off the quadrant's edge, each in
# the free row nearest to its pin, every second row.
set margin [expr {2 * $dbu}]
set column [expr {3 * $dbu}]
set columns 3
set pitch [expr {2 * $row_height}]
set held 0
foreach quad [$block getInsts] {
  if {[[$quad getMaster] getName] ne "llc_quad"} continue
  set box [$quad getBBox]
  set west [expr {[$box xMin] == [$die xMin]}]
  set edge [expr {$west ? [$box xMax] + $margin : [$box xMin] - $margin}]

  set registers {}
  foreach iterm [$quad getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && [is_register [$sink getInst]]} { lappend registers [list [$sink getInst] $y] }
    }
  }

  set taken {}
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry inst y
    set row [expr {$y / $pitch}]
    set place {}
    for {set ring 0} {$place eq "" && $ring < 100} {incr ring} {
      foreach step [list $ring [expr {-$ring}]] {
        for {set slot 0} {$slot < $columns} {incr slot} {
          set key "[expr {$row + $step}],$slot"
          if {[dict exists $taken $key] || $row + $step < 0} continue
          dict set taken $key 1
          set offset [expr {$slot * $column}]
          set x [expr {$west ? $edge + $offset : $edge - $offset - [[$inst getMaster] getWidth]}]
          set place [list [expr {$x / $site_width * $site_width}] [expr {($row + $step) * $pitch}]]
          break
        }
        if {$place ne ""} break
      }
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "registers: $held read bus registers held beside their quadrants"

# Partial blockages keep the placer from packing the channels of the near way
# and the strip between it and the tag partition, where only M5 and up cross
# the macros and the tag's request pins and the buses over the tag turn down.
proc partial_blockage {block x1 y1 x2 y2 density} {
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $density
  $blockage setSoft
}

set near {}
set tag_bottom [$die yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "llc_tag"} { set tag_bottom [[$inst getBBox] yMin] }
  if {[string match fakeram_256x* [$master getName]] && [string match u_near.* [$inst getName]]} { lappend near [$inst getBBox] }
}
set near [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $near]
set halo [expr {$dbu}]
set row_bottom [tcl::mathfunc::min {*}[lmap box $near { $box yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap box $near { $box yMax }]]
partial_blockage $block [[lindex $near 0] xMin] [expr {$row_top + $halo}] [[lindex $near end] xMax] [expr {$tag_bottom - $halo}] 50
foreach left [lrange $near 0 end-1] right [lrange $near 1 end] {
  if {[$right xMin] - [$left xMax] > 2 * $halo} {
    partial_blockage $block [expr {[$left xMax] + $halo}] $row_bottom [expr {[$right xMin] - $halo}] $row_top 50
  }
}
