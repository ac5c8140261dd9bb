# Every pin sits on M2 or M4 in the lowest 30% of the east edge, which faces
# the trunk and the response port, level with the band that carries the
# slices' wires east. Each word's read and write bits are kept together, word 0
# at the south end, and the command, clock, reset and scan pins lie above them.
# Each group takes a share of the edge in proportion to its pins. The grid is
# in by now, so that no M2 pin lands on a rail, which leaves about 20 places
# per micron.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set low 2.0
set high [expr {0.30 * $height}]

set groups {}
for {set word 0} {$word < 8} {incr word} {
  set names {}
  for {set bit 0} {$bit < 64} {incr bit} { lappend names "wr_data\[[expr {64 * $word + $bit}]\]" }
  for {set bit 0} {$bit < 8} {incr bit} { lappend names "wr_be\[[expr {8 * $word + $bit}]\]" }
  lappend names "wr_poison\[$word\]"
  for {set bit 0} {$bit < 72} {incr bit} { lappend names "rd_code\[[expr {72 * $word + $bit}]\]" }
  lappend names "rd_ce\[$word\]" "rd_ue\[$word\]"
  lappend groups $names
}
set control {}
foreach pattern {rd_valid cmd_* wr_inj* clk rst_n scan_en scan_in* scan_out*} {
  foreach port [get_ports $pattern] { lappend control [get_full_name $port] }
}
lappend groups $control

set count 0
foreach names $groups { incr count [llength $names] }
set bottom $low
foreach names $groups {
  set top [expr {$bottom + ($high - $low) * [llength $names] / $count}]
  set_io_pin_constraint -region right:$bottom-$top -pin_names $names
  set bottom $top
}
place_pins -hor_layers {M2 M4} -ver_layers {M5} -min_distance 0.05

# Fixed pins stay where they are when the flow places pins again after global placement.
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] { $pin setPlacementStatus FIRM }
}
