source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# extracted wires, read for each corner
define_process_corner -ext_model_index 0 X
proc extract_wires {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  foreach scene {slow fast} { read_spef -corner $scene $spef }
  file delete $spef
}
extract_wires

# Port delays follow the routed tree, as after the clock tree stage, and the
# hold buffers are free again, which the platform's list bars at global route.
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]

proc report_eco {label} {
  foreach scene {slow fast} {
    puts [format "eco: %s %s setup wns %.1f ps tns %.1f ps hold wns %.1f ps tns %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  if {![catch {sta::max_slew_violation_count} slews]} {
    puts "eco: $label slew $slews capacitance [sta::max_capacitance_violation_count]"
  }
}
report_eco before

# each signal net with its pins, their cells' masters, places and orientations
proc net_entries {block} {
  set entries {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set entries [$net getName] [lsort $pins]
  }
  return $entries
}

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
# inverters.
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
  if {[lsort [list $on(C1) $on(C2)]] ne [lsort [list $on(A2) $on(B2)]]} continue
  set inverter [$on(A1) getFirstOutput]
  if {$inverter eq "NULL" || ![string match INV* [[[$inverter getInst] getMaster] getName]]} continue
  if {[[[$inverter getInst] findITerm A] getNet] ne $on(B1)} continue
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
# scan_en and scan_mode are constant in both modes, so no repair has seen the
# slew of their trees, which sign-off checks all the same. They are free for
# this repair alone.
set held [get_ports {scan_en scan_mode}]
unset_case_analysis $held
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $held

# Setup at the slow corner, then hold at both. The new buffers' wires are
# estimated here, and came out up to 87 ps slower once routed, so setup aims
# 40 ps further than its last round after routing.
repair_timing -setup -setup_margin 40 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5
repair_timing -setup -setup_margin 40 -skip_last_gasp
report_eco repaired

# Shift mode times the AXI inputs and axi_rst_n as ports with a hold bound
# (no exception on the reset), and their scan cells' checks there read a few
# ps worse than in function. Each such register input with less than 12 ps
# of hold at the fast corner takes a hold buffer, which its setup affords.
proc hold_at {pin scene} {
  set paths [find_timing_paths -to $pin -path_delay min -scenes $scene]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
set delay_cell HB1xp67_ASAP7_75t_R
set ends [get_pins -quiet {u_reset.u_axi_sync.meta$_DFF_P_/D}]
foreach path [find_timing_paths -from [get_ports {axi_a* axi_w* axi_b* axi_r*}] -path_delay min -scenes fast \
  -group_path_count 1000 -endpoint_path_count 1 -slack_max 12] {
  lappend ends [get_property $path endpoint]
}
set index 0
foreach pin $ends {
  set name [get_full_name $pin]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_shift_hold_$index -net_name eco_shift_hold_net_$index
  puts [format "eco: %s shift hold buffer, fast hold %.1f ps" $name [hold_at $pin fast]]
  incr index
}
report_eco shift

# Only new and resized cells move, and every net whose pins changed loses
# its wires and is routed again.
proc reroute {before masters} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set changed 0
  dict for {name pins} [net_entries $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[set wire [$net getWire]] ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
  }
  puts "eco: $changed nets changed"

  global_route -end_incremental
  set options {}
  foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                             VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend options $option $::env($variable) }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$options
  set file [open $::env(REPORTS_DIR)/eco_drc.rpt]
  puts "eco: [regexp -all {violation type:} [read $file]] router markers"
  close $file
}
reroute $before $masters
extract_wires
report_eco routed

# A second round on the routed wires sizes cells alone where setup still
# misses, and mends any hold that the sizes take.
if {[worst_slack -max -scene slow] < 0} {
  set before [net_entries $block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 1
  report_eco resized
  reroute $before $masters
  extract_wires
  report_eco final
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
