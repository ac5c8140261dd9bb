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

# tag macros
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tag_master} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp -- $tag_path $name -> index]} { error "tag macro $name has no index in its path" }
  set tier [expr {$index % 3}]
  set y [on_grid [expr {$tier * $tag_height}]]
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
