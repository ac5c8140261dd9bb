# The six tag macros stand in two columns flush with the west and east edges,
# pin edges facing the compare logic in the centre. Macro m holds row bits
# [128m+127:128m]; the boundary between macros 2 and 3 falls on entry 8, so
# the west column holds entries 0 to 7 and the east column entries 8 to 15,
# and no entry is split across the centre. Within a column the macros are
# stacked in order from the south, so an entry split between two macros
# reads from neighbours. The state register file sits in the middle of the
# centre, beside the decision logic that reads and writes it in one cycle.
# Macros are found by master and by the index in their path.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core xMax]) / $dbu}]
set core_height [expr {double([$core yMax]) / $dbu}]

set tag_master fakeram_256x128
set state_master fakeregfile_128x64
set tag_path {g_macro\[?(\d)\]?\.}

# Macro origins sit on the M4 pitch, so their pins fall on tracks.
proc on_grid {value} { expr {floor($value / 0.048 + 1e-6) * 0.048} }

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
lassign [master_size $tag_master] tag_width tag_height
lassign [master_size $state_master] state_width state_height

# The lower seam is opened by 0.624 um to carry the supply links (see
# pdn_links.tcl), and the upper one by 0.096 um, which clears the 0.072 um
# that M4 asks between wide shapes. Stacked flush, the router reached the
# read pins at the foot of each upper macro with M4 wires that broke spacing
# to the obstruction of the macro below.
set tier_origins {0.0 84.624 168.72}
if {[lindex $tier_origins end] + $tag_height > $core_height + 1e-6} { error "tag macros overrun the core" }

# tag macros
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tag_master} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp -- $tag_path $name -> index]} { error "tag macro $name has no index in its path" }
  set y [lindex $tier_origins [expr {$index % 3}]]
  if {$index < 3} {
    place_macro -macro_name [$inst getName] -location [list 0.0 $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [on_grid [expr {$core_width - $tag_width}]] $y] -orientation R0
  }
  incr placed
}
if {$placed != 6} { error "found $placed tag macros, not 6" }

# state register file, pins facing west
set states [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $state_master ? $inst : [continue]} }]
if {[llength $states] != 1} { error "found [llength $states] state register files, not 1" }
set x [on_grid [expr {($core_width - $state_width) / 2}]]
set y [on_grid [expr {($core_height - $state_height) / 2}]]
place_macro -macro_name [[lindex $states 0] getName] -location [list $x $y] -orientation R0

# Wires that pass the register file crowd its north and south edges, where
# global routing was left one track over at the corners, and its pins on the
# west edge stand 0.144 um apart between its own M4 supply stripes. Soft
# blockages keep the placer's cells out of eight rows on the north and south
# and out of 3 um in front of the pins.
set box [[lindex $states 0] getBBox]
set band [expr {int(8 * 0.27 * $dbu)}]
set halo [expr {int(1.0 * $dbu)}]
set margin [expr {int(2.0 * $dbu)}]
set front [expr {int(3.0 * $dbu)}]
set bands [list \
  [expr {[$box xMin] - $margin}] [expr {[$box yMax] + $halo}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $halo + $band}] \
  [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $halo - $band}] [expr {[$box xMax] + $margin}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMin] - $halo - $front}] [expr {[$box yMin] - $halo}] [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}]]
foreach {x1 y1 x2 y2} $bands {
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
