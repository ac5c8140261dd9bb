# The ECO session: the database named by ::eco_start with the routed stage's
# constraints, both modes at both corners, the extracted wires, and the
# report that each step of the ECO prints. eco.tcl starts it on the routed
# database; a later step may start it on the ECO's kept database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::eco_start 5_route.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# modes
# Shift keeps a hold check on the AXI inputs and on both reset pins, which
# function leaves false, so every repair below sees shift at both corners too.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func

# extracted wires, read for every scene
define_process_corner -ext_model_index 0 X
proc extract_wires {} {
  # Markers that a route leaves stop the extraction, so their faults are
  # let stand; the steps that follow count the markers and route again.
  if {[catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message]} {
    puts "eco: extraction stopped ($message), extracted again with the router's faults let stand"
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
  }
  set spef $::env(RESULTS_DIR)/eco.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}
extract_wires

# Port delays follow the routed tree, as after the clock tree stage.
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
set_mode shift
read_sdc constraints/llc_bank_shift.sdc
set_propagated_clock [all_clocks]
set_mode func
set_dont_use $::env(DONT_USE_CELLS)

# The hold cells, which the platform's list bars, are free for hold repair
# alone. Slew and length repair took HB1 as its smallest buffer, and one such
# cell on a 50 fF wire cost 160 ps of setup.
proc repair_hold {percent} {
  set cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $percent
  set_dont_use $cells
}

proc report_eco {label} {
  foreach scene {slow fast} {
    puts [format "eco: %s %s setup wns %.1f ps tns %.1f ps hold wns %.1f ps tns %.1f ps" $label $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  foreach scene {shift_slow shift_fast} {
    puts [format "eco: %s %s hold wns %.1f ps tns %.1f ps" $label $scene \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  if {![catch {sta::max_slew_violation_count} slews]} {
    puts "eco: $label slew $slews capacitance [sta::max_capacitance_violation_count]"
  }
}

# each signal net with its pins, their cells' footprints, places and orientations
# The kit's three threshold voltages share every pin shape, so a swap between
# them leaves the wires as they are.
proc net_entries {block} {
  set entries {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set entries [$net getName] [lsort $pins]
  }
  return $entries
}

# Only new and resized cells move, and every net whose pins changed loses
# its wires and is routed again. With full set, every signal net loses its
# wires, and the whole top is routed again from a new global route, as the
# route stage did. A session started from a routed database has no guides
# for the nets that it did not route, and a detailed route of all nets on
# those stayed above 45,000 markers in b31. The clock nets keep their wires,
# which the router loads and routes round: rerouted with the rest, they left
# hold 33.4 ps short at the fast corner in b31.
proc reroute {before masters {full 0}} {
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
  if {$full} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
      if {[set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: wires of $cleared nets cleared for a full route"
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  }
  set options {}
  foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                             VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} { lappend options $option $::env($variable) }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$options
  set file [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set markers [regexp -all {violation type:} [read $file]]
  close $file
  puts "eco: $markers router markers"
  return $markers
}
