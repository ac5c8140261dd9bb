# The array macros stand in columns of two under the north edge, pin edges
# facing a logic channel. A lane slice (words 2k and 2k+1 of the four ways) is
# one pair of columns, ways 0 and 1 west of its channel and ways 2 and 3 east
# of it. The check bytes of all words form the last column, whose pins face the
# east edge across an opening of 11.8 um, where the select gates of the check
# bits sit and their wires run down to the band. Every macro is turned upside
# down (R180 or MX), so that its address and enable pins lie at its lower end,
# nearer the band below the columns where the address trees start.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]

set data_master fakeram_256x128
set check_master fakeram_256x64
# u_way<way>.u_data<first word><second word>, u_way<way>.u_check
set data_path {u_way(\d)\.u_data(\d)\d\.}
set check_path {u_way(\d)\.u_check\.}

proc find_macros {block master pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set groups [regexp -inline -- $pattern [string map {\\ {}} [$inst getName]]]
    if {$groups eq ""} { error "macro [$inst getName] has no way in its path" }
    lappend found [list $inst {*}[lrange $groups 1 end]]
  }
  return $found
}

# sizes and grid
set data_width [expr {double([[[ord::get_db] findMaster $data_master] getWidth]) / $dbu}]
set data_height [expr {double([[[ord::get_db] findMaster $data_master] getHeight]) / $dbu}]
set check_height [expr {double([[[ord::get_db] findMaster $check_master] getHeight]) / $dbu}]
set channel 13.0
# Flipped macros sit half an M4 pitch above the pitch grid, so their pins fall on tracks.
proc on_grid {value} { expr {floor($value / 0.048 + 1e-6) * 0.048 + 0.024} }
set column_top [expr {[on_grid $core_top] - 0.048}]

# Column origins from the west edge: four pairs facing their channels, then the
# check column. The pins are horizontal, so only y keeps to the M4 pitch, and
# x stays on the nanometre grid.
set columns {}
set x 0.0
for {set column 0} {$column < 9} {incr column} {
  lappend columns [expr {round($x * 1000) / 1000.0}]
  set x [expr {$x + $data_width + ($column % 2 == 0 && $column < 8 ? $channel : 0)}]
}

# Two M4 pitches between macros stacked in a column. Each macro has a read pin
# 48 nm from its upper edge, and abutted, that pin stood 48 nm from the next
# macro's obstruction, against 72 nm of spacing to so wide a shape (eleven
# router violations, one at each seam). One pitch left the obstructions
# themselves 48 nm apart.
set gap 0.096

# data macros
foreach entry [find_macros $block $data_master $data_path] {
  lassign $entry inst way word
  set slice [expr {$word / 2}]
  set side [expr {$way / 2}]
  set tier [expr {$way % 2}]
  set x [lindex $columns [expr {2 * $slice + $side}]]
  set y [expr {$column_top - ($tier + 1) * $data_height - $tier * $gap}]
  set orient [expr {$side == 0 ? "R180" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x [on_grid $y]] -orientation $orient
}

# check macros
set check_x [lindex $columns 8]
foreach entry [find_macros $block $check_master $check_path] {
  lassign $entry inst way
  set y [expr {$column_top - ($way + 1) * $check_height - $way * $gap}]
  place_macro -macro_name [$inst getName] -location [list $check_x [on_grid $y]] -orientation R180
}

# Partial blockages keep the placer from packing the channels and the edge
# under the columns, where the slices' wires turn east towards the pins. The
# check column's opening is held to a fifth, so that it keeps the check bits'
# registers and way select and little else: with the placer free there, 532
# nets had to leave it at its mouth, over 435 tracks.
proc partial_blockage {block box density} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity $density
  $blockage setSoft
}

set column_bottom [expr {$column_top - 4 * $check_height - 3 * $gap}]
set dbu [$block getDbUnitsPerMicron]
set die_east [expr {double([[$block getDieArea] xMax]) / $dbu}]
for {set pair 0} {$pair < 4} {incr pair} {
  set left [expr {[lindex $columns [expr {2 * $pair}]] + $data_width}]
  set right [lindex $columns [expr {2 * $pair + 1}]]
  partial_blockage $block [list $left $column_bottom $right $column_top] 50
}
partial_blockage $block [list 0 [expr {$column_bottom - 8}] [expr {$check_x + $data_width}] $column_bottom] 20
# Below the mouths of channel 3 and of the check column the band turns the
# most wires towards the pins. Packed to the placer's density there, global
# routing left 7 tracks over at (169.9, 61.6) um and detailed routing 65
# violations (run q37), so the next 10 um of band there are held to half.
set mouth_west [expr {[lindex $columns 6] + $data_width}]
partial_blockage $block [list $mouth_west [expr {$column_bottom - 18}] $die_east [expr {$column_bottom - 8}]] 50
partial_blockage $block [list [expr {$check_x + $data_width}] $column_bottom $die_east $column_top] 20
