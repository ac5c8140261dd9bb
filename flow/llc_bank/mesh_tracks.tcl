# Every third M7 track over the bank, from the first one at the west edge,
# belongs to the chip's mesh wiring. Each one gets a routing obstruction one
# wire wide over the full height, rather than being taken out of the track
# grid: the global router removes the obstructed capacity from its estimate,
# the detailed router never puts a shape into an obstruction even where it
# leaves the track grid, and the obstructions go into the bank's abstract,
# where the chip sees them. The chip's track phase is assumed here and is to
# be confirmed at chip integration.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set mesh_layer [$tech findLayer M7]
set die [$block getDieArea]
set grid [$block findTrackGrid $mesh_layer]
set half_width [expr {[$mesh_layer getWidth] / 2}]
set reserved 0
set index 0
foreach x [$grid getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $mesh_layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
puts "mesh: $reserved M7 tracks reserved"
