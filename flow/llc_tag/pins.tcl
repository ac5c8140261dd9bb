# The tag macros line the west and east edges and block M1 to M4 over their
# whole height, so no wire leaves the partition sideways. Every pin therefore
# sits on the south or north edge between the two macro columns, on M3 and M5.
#
# South edge: the request from the top's input register, the clock and reset
# from the spine at the bank's south centre, and the whole command, because
# the response logic and the near way lie south and read the top's copy of
# the command. The command pins of the south quadrants are level with the
# tag's south end. The north quadrants are the far ones either way, and their
# command crosses about 350 um of trunk, well inside the top's 455 ps.
# The strobes of the west quadrants sit at the west end, those of the east
# quadrants at the east end.
#
# North edge: the queue data to the write bus select, the install and buffer
# signals of the fill and writeback buffers, the victim, fill and miss fields
# of the command, which only those buffers read, and the reuse counter, error
# log and event fields for the register logic beside them.
#
# Request and queue data are laid out byte by byte in the same order on both
# edges, so each byte of the queue stores between its own two pin groups.
# The chains end at the east end of their bands of flip-flops, so the scan
# pins sit at the east end of each edge, the lower half of the chains south.
# The scan enable, which comes from the bank's west edge, sits at the west end.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]

# span between the macro columns
set column_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == 0} {
    set column_width [expr {max($column_width, double([[$inst getBBox] dx]) / $dbu)}]
  }
}
set low [expr {$column_width + 2.0}]
set high [expr {$width - $column_width - 2.0}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

proc bytes {data enable first last} {
  set names {}
  for {set byte $first} {$byte <= $last} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} { lappend names "$data\[[expr {8 * $byte + $bit}]\]" }
    lappend names "$enable\[$byte\]"
  }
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

set chains [llength [get_ports scan_in*]]
set scan_low {}
set scan_high {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$chain < $chains / 2} { lappend scan_low {*}$names } else { lappend scan_high {*}$names }
}

# south edge, west to east
set south {}
lappend south {scan_en q_rd[0] q_wr[0] q_rd[2] q_wr[2]}
for {set word 0} {$word < 4} {incr word} {
  lappend south [bytes rq_data rq_be [expr {8 * $word}] [expr {8 * $word + 7}]]
}
lappend south [ports rq_valid rq_ready rq_addr* rq_op* rq_id*]
lappend south [ports clk rst_n c_valid c_set* q_rd_way* q_wr_way* q_merge c_near_* c_rsp*]
for {set word 4} {$word < 8} {incr word} {
  lappend south [bytes rq_data rq_be [expr {8 * $word}] [expr {8 * $word + 7}]]
}
lappend south {q_rd[1] q_wr[1] q_rd[3] q_wr[3]}
lappend south $scan_low
edge_groups bottom $low $high $south

# north edge, west to east
set north {}
for {set word 0} {$word < 4} {incr word} {
  lappend north [bytes qd_data qd_be [expr {8 * $word}] [expr {8 * $word + 7}]]
}
lappend north [ports inst_* wb_avail c_wsrc* c_wb* c_fill* c_miss* c_count* cot_on]
lappend north [ports c_ev* c_tag_err* c_err_way* sweep_busy tinj_*]
for {set word 4} {$word < 8} {incr word} {
  lappend north [bytes qd_data qd_be [expr {8 * $word}] [expr {8 * $word + 7}]]
}
lappend north $scan_high
edge_groups top $low $high $north

place_pins -hor_layers {M2 M4} -ver_layers {M3 M5} -min_distance 0.1

# Fixed pins stay where they are when the flow places pins again after global placement.
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] { $pin setPlacementStatus FIRM }
}
