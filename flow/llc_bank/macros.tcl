# The quadrants take the corners, the west ones in R0 and the east ones
# mirrored (MY), so that every quadrant's pins face the trunk. The tag
# partition sits at the centre of the trunk.
#
# The near way stands in one row just south of the tag partition, split by
# the trunk's bus lane, a 30 um corridor in which the request and response
# buses run between the south edge and the tag partition. The two macros
# beside the lane face it with their pin edges; the other two data macros
# and the check macro face a 16.2 um channel to the west and the open trunk
# to the east, so that each macro's correction and merge slice sits at its
# pins.
#
# The fill and writeback buffers stand north of the tag partition, facing one
# channel between them, amid the write bus select and the north port logic.
# Everything is found by master and by its path.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# Origins sit on the placement site and the M4 and M5 pitches across, and on
# rows and the M4 pitch up, so that the blocks' pins and rails fall on the
# top's grid.
proc across {value} { expr {round($value / 0.432) * 0.432} }
proc after {value} { expr {ceil($value / 0.432 - 1e-6) * 0.432} }
proc up {value} { expr {round($value / 2.16) * 2.16} }
proc down_to_row {value} { expr {floor($value / 2.16 + 1e-6) * 2.16} }

proc size {master} {
  set master [[ord::get_db] findMaster $master]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

proc instances {master {pattern .*}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# quadrants
lassign [size llc_quad] quad_width quad_height
set quads [instances llc_quad]
if {[llength $quads] != 4} { error "found [llength $quads] quadrants, not 4" }
foreach inst $quads {
  regexp {u_quad(\d)} [$inst getName] -> quad
  set east [expr {$quad % 2}]
  set north [expr {$quad / 2}]
  set x [expr {$east ? [across [expr {$width - $quad_width}]] : 0.0}]
  set y [expr {$north ? [up [expr {$height - $quad_height}]] : 0.0}]
  place $inst $x $y [expr {$east ? "MY" : "R0"}]
}

# tag partition
lassign [size llc_tag] tag_width tag_height
set tag [instances llc_tag]
set tag_x [across [expr {($width - $tag_width) / 2}]]
set tag_y [down_to_row [expr {($height - $tag_height) / 2}]]
place $tag $tag_x $tag_y R0

# near way, 15 um below the tag partition, which leaves room for the tag's
# south pins to turn onto M5 and M7 and for the request register
lassign [size fakeram_256x128] data_width data_height
lassign [size fakeram_256x64] check_width check_height
set channel 16.2
set bus_lane 30.0
set row_width [expr {$check_width + $channel + 4 * $data_width + $bus_lane}]
set near_top [expr {$tag_y - 15.0}]
set near_y [down_to_row [expr {$near_top - $data_height}]]
set x [across [expr {($width - $row_width) / 2}]]

set check [instances fakeram_256x64 {u_near\.}]
if {[llength $check] != 1} { error "found [llength $check] near check macros, not 1" }
place $check $x [expr {$near_y + $data_height - $check_height}] MY
set x [after [expr {$x + $check_width + $channel}]]

# from the west: pair 0 faces the channel, pair 1 the lane, pair 2 the lane, pair 3 the open trunk
set pairs {}
foreach inst [instances fakeram_256x128 {u_near\.}] {
  regexp {g_data\[?(\d)} [string map {\\ {}} [$inst getName]] -> pair
  lappend pairs [list $pair $inst]
}
if {[llength $pairs] != 4} { error "found [llength $pairs] near data macros, not 4" }
foreach entry [lsort -integer -index 0 $pairs] {
  lassign $entry pair inst
  place $inst $x $near_y [expr {$pair % 2 == 0 ? "R0" : "MY"}]
  set x [after [expr {$x + $data_width + ($pair == 1 ? $bus_lane : 0)}]]
}

# fill and writeback buffers, centred between the tag partition and the north edge
lassign [size fakeram7_64x256] buffer_width buffer_height
set tag_top [expr {$tag_y + $tag_height}]
set buffer_y [up [expr {($tag_top + $height - $buffer_height) / 2}]]
set fill [instances fakeram7_64x256 {u_fillbuf\.}]
set writeback [instances fakeram7_64x256 {u_wbbuf\.}]
set x [across [expr {($width - 2 * $buffer_width - $channel) / 2}]]
place $fill $x $buffer_y MY
place $writeback [after [expr {$x + $buffer_width + $channel}]] $buffer_y R0
