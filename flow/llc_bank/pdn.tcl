# The reserved M7 tracks come off while the grid is built, since pdngen keeps
# more than the minimum spacing to an obstruction and would drop every M7 strap
# beside one. They go back after the grid (POST_PDN_TCL).
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} { odb::dbObstruction_destroy $obstruction }
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells: M1 and M2 rails, M5 straps to reach M6
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 takes only single-track straps on the tracks that the chip mesh leaves to
# the bank. Its width table allows nothing between one track (0.032 um) and
# 0.16 um, and a 0.16 um strap with its 0.072 um spacing would cover a reserved
# track. Each pair sits on the two free tracks of one group of three (tracks
# 1 and 2 of every 168, the offset being the first strap's centre).
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_first [expr {[lindex $m7_tracks 1] / 1000.0}]
set m7_pitch [expr {([lindex $m7_tracks 168] - [lindex $m7_tracks 0]) / 1000.0}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_first -starts_with POWER

# M8 and M9 mesh, the two rails alternating every 4.167 um on both layers.
# The partitions draw most of the bank's current through the top's M6 straps,
# which reach M8 only over the single-track M7 straps, and those carry it at
# most half an M8 pitch. A rail's pitch is a sixth of the 50 um bump pitch,
# rounded up to what the generator takes, so every pad lies over two straps
# of its own rail.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.567 -pitch 8.334 -offset 3.367 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.567 -pitch 8.334 -offset 3.367 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the vias above M6 to the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The near way and buffer macros join the M5 straps over their M4 supply pins,
# the partitions join the M6 straps over their M5 straps.
set memories {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[string match fakeram* [$master getName]]} {
    lappend memories [$master getName]
  } else {
    lappend partitions [$master getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $memories] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}
define_pdn_grid -name partitions -macro -cells [lsort -unique $partitions] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M5 M6}
