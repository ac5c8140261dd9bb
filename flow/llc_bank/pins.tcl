# South edge, within the trunk: the request and response ports of the mesh
# stop, word by word from west to east with each word's request and response
# bits together, and the clock, reset and control bits at the centre, where
# the clock spine starts. The tag partition's request pins above them follow
# the same word order.
# North edge, within the trunk: the memory read, fill and writeback ports,
# each fill word beside the writeback word of the same bytes, with the
# control bits at the centre.
# West edge, on M6: AXI4-Lite and scan, around the channel between the west
# quadrants, from where they cross the west quadrants to the trunk on M6.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]

# the trunk lies between the quadrants
set trunk_low 0.0
set trunk_high [expr {double([$die dx]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_quad"} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$die xMin]} {
    set trunk_low [expr {max($trunk_low, double([$box xMax]) / $dbu)}]
  } else {
    set trunk_high [expr {min($trunk_high, double([$box xMin]) / $dbu)}]
  }
}
set trunk_low [expr {$trunk_low + 2.0}]
set trunk_high [expr {$trunk_high - 2.0}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Each group takes a share of the span in proportion to its pins, at least 2 um.
proc edge_groups {edge low high groups} {
  set weights [lmap names $groups { expr {max([llength $names], 20)} }]
  set total [tcl::mathop::+ {*}$weights]
  set bottom $low
  foreach names $groups weight $weights {
    set top [expr {$bottom + ($high - $low) * $weight / $total}]
    set_io_pin_constraint -region $edge:$bottom-$top -pin_names $names
    set bottom $top
  }
}

# south edge, west to east
set south {}
for {set word 0} {$word < 4} {incr word} {
  lappend south [concat [bits req_data [expr {64 * $word}] 64] [bits req_be [expr {8 * $word}] 8] \
    [bits rsp_data [expr {64 * $word}] 64]]
}
lappend south [ports req_valid req_ready req_addr* req_op* req_id* rsp_valid rsp_id* rsp_status* clk rst_n]
for {set word 4} {$word < 8} {incr word} {
  lappend south [concat [bits req_data [expr {64 * $word}] 64] [bits req_be [expr {8 * $word}] 8] \
    [bits rsp_data [expr {64 * $word}] 64]]
}
edge_groups bottom $trunk_low $trunk_high $south

# north edge, west to east
set north {}
for {set word 0} {$word < 2} {incr word} {
  lappend north [concat [bits fill_data [expr {64 * $word}] 64] [bits wb_data [expr {64 * $word}] 64]]
}
lappend north [ports mrd_* fill_valid fill_ready fill_id* fill_last fill_poison* wb_valid wb_ready wb_addr* wb_last wb_poison*]
for {set word 2} {$word < 4} {incr word} {
  lappend north [concat [bits fill_data [expr {64 * $word}] 64] [bits wb_data [expr {64 * $word}] 64]]
}
edge_groups top $trunk_low $trunk_high $north

# West edge, on every second M6 track around the channel between the west
# quadrants, the only place over there where buffers can stand. The scan pins
# take the middle, each chain's input beside its output, since their paths
# have a quarter of the period outside the bank and reach the partitions'
# scan pins across the trunk. The AXI4-Lite pins, with twice that, lie on
# either side. These pins are set one by one, because the pin placer keeps
# away from edges where a block abuts the die, on every layer.
set channel_low 0.0
set channel_high $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "llc_quad" || [[$inst getBBox] xMin] != [$die xMin]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$die yMin]} {
    set channel_low [expr {double([$box yMax]) / $dbu}]
  } else {
    set channel_high [expr {double([$box yMin]) / $dbu}]
  }
}

# Straps of the grid, which pdn.tcl draws after the pins: M5 and M6 pairs on a
# 5.4 um pitch (centres 0.192 um apart), and M7 pairs on tracks 1 and 2 of
# every 168. A pin on a strap or within a spacing of it shorts or loses its
# access, so the pins keep that clearance from each.
set strap_clearance 0.05
set width [expr {double([$die dx]) / $dbu}]
set m5_straps {}
set m6_straps {}
for {set offset 1.2} {$offset < $width} {set offset [expr {$offset + 5.4}]} {
  lappend m5_straps $offset [expr {$offset + 0.192}]
}
for {set offset 0.513} {$offset < $height} {set offset [expr {$offset + 5.4}]} {
  lappend m6_straps $offset [expr {$offset + 0.384}]
}
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_straps {}
for {set index 1} {$index < [llength $m7_tracks]} {incr index 168} {
  lappend m7_straps [expr {[lindex $m7_tracks $index] / double($dbu)}]
  if {$index + 1 < [llength $m7_tracks]} { lappend m7_straps [expr {[lindex $m7_tracks [expr {$index + 1}]] / double($dbu)}] }
}

proc on_strap {position straps half_width clearance} {
  foreach strap $straps {
    if {abs($position - $strap) < $half_width + 0.016 + $clearance} { return 1 }
  }
  return 0
}

set scan [ports scan_en scan_mode]
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set axi [ports axi_*]
set half [expr {[llength $axi] / 2}]
set west [concat [lrange $axi 0 [expr {$half - 1}]] $scan [lrange $axi $half end]]
set m6 [[ord::get_db_tech] findLayer M6]
set pitch [expr {2 * double([$m6 getPitch]) / $dbu}]
set track_offset 0.016
set y [expr {($channel_low + $channel_high) / 2 - $pitch * ($half + [llength $scan] / 2)}]
set y [expr {$track_offset + round(($y - $track_offset) / $pitch) * $pitch}]
foreach name $west {
  while {[on_strap $y $m6_straps 0.144 $strap_clearance]} { set y [expr {$y + $pitch}] }
  place_pin -pin_name $name -layer M6 -location [list 0.1 $y] -pin_size {0.2 0.032} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# The north and south pins keep off the M5 and M7 straps through blockages
# along those edges, which go again once the pins are placed.
set keepouts {}
set die_top [$die yMax]
set edge_depth [expr {2 * $dbu}]
foreach {layer straps half_width} [list M5 $m5_straps 0.06 M7 $m7_straps 0.016] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach x $straps {
    set x1 [expr {round(($x - $half_width - $strap_clearance) * $dbu)}]
    set x2 [expr {round(($x + $half_width + $strap_clearance) * $dbu)}]
    lappend keepouts [odb::dbObstruction_create $block $tech_layer $x1 [$die yMin] $x2 [expr {[$die yMin] + $edge_depth}]]
    lappend keepouts [odb::dbObstruction_create $block $tech_layer $x1 [expr {$die_top - $edge_depth}] $x2 $die_top]
  }
}

place_pins -hor_layers {M6} -ver_layers {M5 M7} -min_distance 0.1

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

# Fixed pins stay where they are when the flow places pins again after global placement.
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] { $pin setPlacementStatus FIRM }
}
