# Global routing keeps back a share of each gcell's tracks and rounds the rest
# down to whole tracks. A gcell holds about nine M6 and M7 tracks, six of them
# free on M7 beside the chip mesh's, so the platform's 0.25 keeps back three of
# nine on M6 and two of six on M7 (32 and 33% in the router's table).
#
# Each quadrant has its 1,222 pins on M2 and M4 within 73 um of its edge, and
# the 30 um lane beside the north-east one must carry them all to the trunk
# and over the tag partition. At 0.25 on M2 to M5 and 0.15 on M6 and M7, 3,812
# nets had 3,728 tracks across that stretch once the repairs had buffered the
# long buses (run b6), so every signal layer keeps back 0.10 here. The placer
# still sees the platform's figure.
set_global_routing_layer_adjustment M2-M7 0.10

# The stage bars the platform's list of cells again before its repairs, and
# that list's *xp* pattern takes the kit's hold buffers with the weak cells.
# It reads the list from the environment after this hook, so it gets the same
# cells by name here, with the hold buffers free as after the clock tree.
set barred {}
foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
  set name [get_name $cell]
  if {[string match {HB*xp67_ASAP7_75t_[RL]} $name]} continue
  lappend barred $name
}
set ::env(DONT_USE_CELLS) [lsort -unique $barred]
