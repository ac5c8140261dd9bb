set ::eco_start 5_route.odb
source flow/llc_bank/eco_session.tcl
report_eco before

remove_fillers
set before [net_entries $block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/llc_bank/pre_grt.tcl
global_route -start_incremental

# reset bypass
# Synthesis built each partition's reset select as an OA222 whose third term
# (rst_n or the tree's reset) is the consensus of the other two. It changes
# nothing, but keeps rst_n structurally in the partitions' reset cone with
# scan_mode held low, so the select becomes an OA22 of the first two terms.
# The trace from the partition's pin passes buffers, hold buffers and
# inverters, and the select's inputs are compared behind their repair
# buffers.
proc source_net {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [string match {[BH][UB]*} [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}
set oa22 [[ord::get_db] findMaster OA22x2_ASAP7_75t_R]
set swapped 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm rst_n] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match {[BHI][UBN]*} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} continue
  set select [$driver getInst]
  if {![string match OA222x* [[$select getMaster] getName]]} continue
  foreach pin {A1 A2 B1 B2 C1 C2 Y} { set on($pin) [[$select findITerm $pin] getNet] }
  set consensus [lsort [list [source_net $on(C1)] [source_net $on(C2)]]]
  if {$consensus ne [lsort [list [source_net $on(A2)] [source_net $on(B2)]]]} continue
  set inverter [[source_net $on(A1)] getFirstOutput]
  if {$inverter eq "NULL" || ![string match INV* [[[$inverter getInst] getMaster] getName]]} continue
  if {[source_net [[[$inverter getInst] findITerm A] getNet]] ne [source_net $on(B1)]} continue
  set name [$select getName]
  set location [$select getLocation]
  set orient [$select getOrient]
  odb::dbInst_destroy $select
  set select [odb::dbInst_create $block $oa22 $name]
  foreach pin {A1 A2 B1 B2 Y} { [$select findITerm $pin] connect $on($pin) }
  $select setOrient $orient
  $select setLocation {*}$location
  $select setPlacementStatus PLACED
  incr swapped
}
puts "eco: $swapped reset selects without the consensus term"

# slew and capacitance
# The layout's stages hold scan_en and scan_mode by case analysis, and the
# session's shift scenes hold scan_mode, so no repair has seen the slew of
# their trees, which sign-off checks all the same. They are free for this
# repair alone. The shift scenes time scan_en, so its hold is mended below.
set held [get_ports {scan_en scan_mode}]
unset_case_analysis $held
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $held

# Hold cells on late paths
# Hold cells from the earlier stages leave some paths into registers with
# 70 ps more hold than they need at the fast corner while setup misses. Along
# each late end, the hold cells that lead into it shrink one size at a time,
# as long as every path through the cell keeps 15 ps of hold at the fast
# corner in both modes.
proc fast_hold_through {pin} {
  set slack 1e9
  foreach path [find_timing_paths -through $pin -path_delay min -scenes {fast shift_fast}] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
proc slow_setup {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -scenes slow]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
proc hold_chain {block pin} {
  set chain {}
  set net [[$block findITerm [get_full_name $pin]] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match HB*xp67_* [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    # the port's own buffer stays
    if {$input eq "NULL" || [llength [$input getBTerms]]} break
    lappend chain $inst
    set net $input
  }
  return $chain
}
proc trim_hold_cells {target} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $target] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  set smaller 0
  set met 0
  foreach name $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![llength [set chain [hold_chain $block $pin]]]} continue
    set kept {}
    while {[slow_setup $pin] < $target} {
      set largest ""
      foreach inst $chain {
        if {$inst in $kept || ![regexp {^HB(\d)xp67_(.*)$} [[$inst getMaster] getName] -> size vt] || $size == 1} continue
        if {$largest eq "" || $size > $largest_size} { lassign [list $inst $size $vt] largest largest_size largest_vt }
      }
      if {$largest eq ""} break
      set master [$largest getMaster]
      $largest swapMaster [$db findMaster HB[expr {$largest_size - 1}]xp67_$largest_vt]
      if {[fast_hold_through [get_pins [$largest getName]/Y]] < 15} {
        $largest swapMaster $master
        lappend kept $largest
      } else {
        incr smaller
      }
    }
    if {[slow_setup $pin] >= $target} { incr met }
  }
  puts "eco: [llength $ends] ends under $target ps, $smaller hold cells smaller, $met ends met"
}

# Setup at the slow corner, then hold at both. The new buffers' wires are
# estimated here and come out slower once routed, so setup aims 20 ps
# further. An aim of 40 ps changed 22,000 nets in the top b13, and the
# router left 4,308 markers among them in the trunk beside the tag
# partition.
#
# Threshold swaps go first: the kit's three flavours share every pin shape,
# so a swap needs no new wire. In b29 and b30 the setup repair with every
# move took the top from -61.7 and -79.1 ps, changed 16,227 and 11,567 nets
# (3,405 resized cells, 1,238 of them smaller, and 1,448 buffers in b30), and
# the reroute left over 1,500 markers in the trunk beside the tag partition.
# What the swaps leave is repaired without making cells smaller, since a
# smaller cell changes the wires of every net on it.
repair_timing -setup -setup_margin 20 -skip_last_gasp -sequence vt_swap
report_eco swapped
repair_timing -setup -setup_margin 20 -skip_last_gasp -skip_size_down
repair_hold 5
trim_hold_cells 40
repair_timing -setup -setup_margin 20 -skip_last_gasp -skip_size_down
report_eco repaired

# Port hold in shift
# Shift bounds the hold of every input from the mean clock arrival, and port
# paths read 3 to 6 ps worse in sign-off than here, more than the hold
# repair's margin. Each port path with less than 12 ps at either shift corner
# takes delay cells at its register until it has that, unless function setup
# there is short.
proc shift_hold {pin} {
  set slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay min -scenes {shift_slow shift_fast}] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
proc pad_shift_ports {round} {
  set block [ord::get_db_block]
  set ends {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes {shift_slow shift_fast} \
    -group_path_count 10000 -endpoint_path_count 1 -slack_max 12] {
    set pin [get_property $path endpoint]
    if {[get_pins -quiet [get_full_name $pin]] ne ""} { lappend ends [get_full_name $pin] }
  }
  set index 0
  foreach name [lsort -unique $ends] {
    set pin [get_pins $name]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set added 0
    while {[shift_hold $pin] < 12 && [slow_setup $pin] > 40 && $added < 4} {
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name eco_${round}_shift_hold_$index -net_name eco_${round}_shift_hold_net_$index
      incr index
      incr added
    }
    puts [format "eco: %s %d shift hold cells, shift hold %.1f ps, setup %.1f ps" $name $added \
      [shift_hold $pin] [slow_setup $pin]]
  }
}
pad_shift_ports first
report_eco shift

# The rounds' changes reach into the strip beside the tag partition, where
# the incremental route of b29 and b31 left 1,501 and 88 markers among the
# wires that it held; the route stage, which routed every net from its guides,
# left none. Each round routes the whole top again.
reroute $before $masters 1
extract_wires
report_eco routed

# A second round on the routed wires mends slew on the real loads, sizes
# cells alone where setup still misses, and mends any hold that the sizes
# take. New buffers there can land on long wires that route slower than their
# estimate, so the database is kept before the round, and a round that
# leaves router markers, more slew misses, or as many with a worse setup
# slack, is not taken (eco_finish.tcl writes the kept database). In the top
# b13 a third round that also buffered changed 11,748 nets, and the router had
# not come below 3,000 markers after 9 minutes; in b15 a third round that only
# sized, within 5 ps of the target, changed 42 nets and gained nothing
# (-24.7 ps before and after). The paths left go to the routed repair step
# that follows this script.
set kept $::env(RESULTS_DIR)/6_0_eco.odb
foreach round {second} {
  set slews [sta::max_slew_violation_count]
  set worst [worst_slack -max -scene slow]
  write_db $kept
  if {$worst >= 0 && $slews == 0} break
  set before [net_entries $block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  if {$slews || [sta::max_capacitance_violation_count]} {
    unset_case_analysis $held
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 $held
  }
  trim_hold_cells 20
  repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_last_gasp
  repair_hold 1
  pad_shift_ports $round
  report_eco "$round resized"
  set markers [reroute $before $masters 1]
  extract_wires
  report_eco "$round routed"
  set now [sta::max_slew_violation_count]
  if {$markers || $now > $slews || ($now == $slews && [worst_slack -max -scene slow] <= $worst)} {
    puts "eco: $round round not kept"
    break
  }
  write_db $kept
}
