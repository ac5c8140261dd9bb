# New cells go on sites clear of held wiring. A new cell's pins are reached
# from M2 by V1, so a site is clear when no held M1 or V1 lies within one M1
# pitch of the cell, and at least two of the six M2 tracks of its row are free
# over each signal pin, one pitch either side. Held wiring is every wire left
# in the block when the index is built.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set pitch [expr {$dbu * 36 / 1000}]
set tracks [lmap offset {45 81 117 153 189 225} { expr {$dbu * $offset / 1000} }]
set bucket $dbu

# held wiring on M1 and M2, in buckets of 1 um; a V1 via counts as M1, a V2 via as M2
proc index_held_wiring {} {
  global held_shapes bucket
  set held_shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
        for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
          dict lappend held_shapes $column,$row [list $name $layer $x1 $y1 $x2 $y2]
        }
      }
    }
  }
}

proc held_in {x1 y1 x2 y2} {
  global held_shapes bucket
  set found {}
  for {set column [expr {$x1 / $bucket}]} {$column <= $x2 / $bucket} {incr column} {
    for {set row [expr {$y1 / $bucket}]} {$row <= $y2 / $bucket} {incr row} {
      if {![dict exists $held_shapes $column,$row]} continue
      foreach entry [dict get $held_shapes $column,$row] {
        lassign $entry name layer low_x low_y high_x high_y
        if {$x2 > $low_x && $x1 < $high_x && $y2 > $low_y && $y1 < $high_y} { lappend found $entry }
      }
    }
  }
  return [lsort -unique $found]
}

proc pin_spans {master} {
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set low [$master getWidth]
    set high 0
    set bottom [$master getHeight]
    set top 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {max($top, [$box yMax])}]
      }
    }
    lappend spans [$mterm getName] $low $high $bottom $top
  }
  return $spans
}

# held nets on M1 over the cell, the fewest free M2 tracks over a pin, and
# the held nets on M2 over a pin that has none. Rows alternate N and FS.
proc site_conflicts {master x y} {
  global pitch tracks row_height
  set m1 {}
  foreach entry [held_in [expr {$x - $pitch}] $y [expr {$x + [$master getWidth] + $pitch}] [expr {$y + $row_height}]] {
    if {[lindex $entry 1] eq "M1"} { lappend m1 [lindex $entry 0] }
  }
  set m2 {}
  set free_least [llength $tracks]
  set flipped [expr {($y / $row_height) % 2}]
  foreach {pin low high bottom top} [pin_spans $master] {
    if {$flipped} { lassign [list [expr {$row_height - $top}] [expr {$row_height - $bottom}]] bottom top }
    set over [held_in [expr {$x + $low - $pitch}] $y [expr {$x + $high + $pitch}] [expr {$y + $row_height}]]
    set free 0
    foreach track $tracks {
      if {$track < $bottom || $track > $top} continue
      set taken 0
      foreach entry $over {
        lassign $entry name layer low_x low_y high_x high_y
        if {$low_y < $y + $track + $pitch / 2 && $high_y > $y + $track - $pitch / 2} { set taken 1 }
      }
      if {!$taken} { incr free }
    }
    set free_least [expr {min($free_least, $free)}]
    if {$free == 0} { lappend m2 {*}[lmap entry $over { lindex $entry 0 }] }
  }
  return [list [lsort -unique $m1] $free_least [lsort -unique $m2]]
}

# rows as lists of taken site spans, the cells to be placed left out
proc index_sites {names} {
  global taken_sites site_width row_height
  set skip {}
  foreach name $names { dict set skip $name 1 }
  set taken_sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $skip [$inst getName]]} continue
    set box [$inst getBBox]
    set first [expr {[$box xMin] / $site_width}]
    set last [expr {([$box xMax] + $site_width - 1) / $site_width}]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      dict lappend taken_sites $row [list $first $last]
    }
  }
}

proc site_free {row first last} {
  global taken_sites
  if {![dict exists $taken_sites $row]} { return 1 }
  foreach span [dict get $taken_sites $row] {
    if {$first < [lindex $span 1] && $last > [lindex $span 0]} { return 0 }
  }
  return 1
}

# Each cell takes the nearest clear site within reach of its place, outside
# the keep-out box. Returns the shifts and the cells that found none.
proc place_on_clear_sites {names reach keep_out} {
  global site_width row_height
  lassign $keep_out low_x low_y high_x high_y
  set shifts {}
  set unclear {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / $site_width}]
    lassign [$inst getLocation] target_x target_y
    set target_row [expr {$target_y / $row_height}]
    set target_site [expr {$target_x / $site_width}]
    set best ""
    set best_distance $reach
    for {set step 0} {$step * $row_height < $best_distance} {incr step} {
      foreach row [lsort -unique [list [expr {$target_row + $step}] [expr {$target_row - $step}]]] {
        set y [expr {$row * $row_height}]
        for {set offset 0} {$step * $row_height + $offset * $site_width < $best_distance} {incr offset} {
          set found 0
          foreach site [lsort -unique [list [expr {$target_site + $offset}] [expr {$target_site - $offset}]]] {
            set x [expr {$site * $site_width}]
            if {$x < 0 || $y < 0 || ![site_free $row $site [expr {$site + $width}]]} continue
            if {$x + [$master getWidth] > $low_x && $x < $high_x && $y + $row_height > $low_y && $y < $high_y} continue
            lassign [site_conflicts $master $x $y] m1 free_least
            if {[llength $m1] || $free_least < 2} continue
            set best [list $row $site]
            set best_distance [expr {$step * $row_height + $offset * $site_width}]
            set found 1
            break
          }
          if {$found} break
        }
      }
    }
    if {$best eq ""} {
      lappend unclear $name
      continue
    }
    lassign $best row site
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation [expr {$site * $site_width}] [expr {$row * $row_height}]
    dict lappend ::taken_sites $row [list $site [expr {$site + $width}]]
    lappend shifts $best_distance
  }
  return [list [lsort -integer $shifts] $unclear]
}

# held nets in the way of the cells' pins lose their wires
proc clear_in_the_way {names} {
  set cleared {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] x y
    lassign [site_conflicts [$inst getMaster] $x $y] m1 free_least m2
    foreach net [concat $m1 $m2] {
      if {[dict exists $cleared $net]} continue
      dict set cleared $net 1
      set wire [[[ord::get_db_block] findNet $net] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  return [dict keys $cleared]
}
