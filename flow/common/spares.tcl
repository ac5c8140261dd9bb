# Spare cells for a later metal change: small clusters on a grid over the
# standard-cell area, each with its own tie cell holding every input low.
# Gates are dont_touch. The flip-flops are left free, since a dont_touch
# flip-flop stops the clock tree builder; their clock is tied too.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set cluster {NAND2x1 NOR2x1 INVx1 AOI21x1 DFFHQNx1}
set pitch [expr {int($::env(SPARE_PITCH) * $dbu)}]
set keep_out [expr {3 * $dbu}]

proc inside_macro {block x y margin} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} { return 1 }
  }
  return 0
}

set clusters 0
for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
  for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
    if {[inside_macro $block $x $y $keep_out]} continue
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "spare_${clusters}_tie"]
    set low [odb::dbNet_create $block "spare_${clusters}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set index 0
    foreach cell $cluster {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] "spare_${clusters}_$index"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low }
      }
      $inst setLocation [expr {$x + ($index + 1) * 600}] $y
      $inst setPlacementStatus PLACED
      if {![string match DFF* $cell]} { $inst setDoNotTouch 1 }
      incr index
    }
    incr clusters
  }
}
global_connect
puts "spares: $clusters clusters of [llength $cluster] cells"
