# LEF of the routed level as a block, sourced into a session with its database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef $out/$name.lef
write_abstract_lef -bloat_occupied_layers $lef

# Obstructions over the die's full height keep routing channels free for the
# level above (the reserved mesh tracks), so their layer's blockage is written
# as the strips between them, each a spacing clear of a channel.
set channels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
  dict lappend channels [[$box getTechLayer] getName] [list [$box xMin] [$box xMax]]
}
set strips {}
dict for {layer spans} $channels {
  set spacing [[$tech findLayer $layer] getSpacing]
  set left [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low - $spacing > $left} { dict lappend strips $layer [list $left [expr {$low - $spacing}]] }
    set left [expr {$high + $spacing}]
  }
  if {$left < [$die xMax]} { dict lappend strips $layer [list $left [$die xMax]] }
}

# Above the signal layers, a layer whose every shape is a supply pin (the
# bump layer) gets no blockage, which would otherwise cover those pins.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set pin_boxes {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_level} continue
      dict lappend pin_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set open_layers [dict keys $pin_boxes]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $open_layers} continue
      set covered 0
      foreach pin [dict get $pin_boxes $layer] {
        lassign $pin x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} { set covered 1; break }
      }
      if {!$covered} { set open_layers [lsearch -all -inline -not -exact $open_layers $layer] }
    }
  }
}

# The blockages are clipped to the die: write_abstract_lef takes them 0.023 um
# past the north and south edges with the rails, which covers the outer end
# of every edge pin.
proc microns {value} { format %.3f [ord::dbu_to_microns $value] }
set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set text {}
set inside 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set inside 1 }
  if {!$inside} {
    lappend text $line
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} { set inside 0 }
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in $open_layers} continue
    lappend text $line
    if {[dict exists $strips $layer]} {
      foreach strip [dict get $strips $layer] {
        lassign $strip x1 x2
        lappend text "     RECT  [microns $x1] [microns [$die yMin]] [microns $x2] [microns [$die yMax]] ;"
      }
    }
    continue
  }
  if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> lead x1 y1 x2 y2]} {
    if {$layer in $open_layers || [dict exists $strips $layer]} continue
    set x1 [expr {max($x1, [ord::dbu_to_microns [$die xMin]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$die yMin]])}]
    set x2 [expr {min($x2, [ord::dbu_to_microns [$die xMax]])}]
    set y2 [expr {min($y2, [ord::dbu_to_microns [$die yMax]])}]
    lappend text [format "%s%.3f %.3f %.3f %.3f ;" $lead $x1 $y1 $x2 $y2]
    continue
  }
  if {![regexp {^\s*(OBS|END)\s*$} $line]} { error "lef: unexpected line in the blockages: $line" }
  lappend text $line
}
set file [open $lef w]
puts -nonewline $file [join $text "\n"]
close $file
dict for {layer spans} $channels { puts "lef: [llength $spans] channels kept open on $layer" }
foreach layer $open_layers { puts "lef: no blockage on $layer, which holds supply pins alone" }
