source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# extracted wires, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco.spef
write_spef $spef
foreach scene {slow fast} { read_spef -corner $scene $spef }
file delete $spef

# Port delays follow the tree, as after the clock tree stage.
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {label} {
  foreach scene {slow fast} {
    foreach {side check} {max setup min hold} {
      puts [format "eco: %s %s %s wns %.1f ps tns %.1f ps" $label $scene $check \
        [worst_slack -$side -scene $scene] [total_negative_slack -$side -scene $scene]]
    }
  }
}
report_slack before

# Each signal net as its pins, with their cells' masters and places. Nets
# whose entry differs after the repair lose their wires.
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
set kept {}
foreach inst [$block getInsts] { dict set kept [$inst getName] 1 }

global_route -start_incremental

# hold
# The misses are port paths into registers at the pins, whose shared stages
# have less setup slack in hand than the register inputs (the tag partition's
# queue entries and issue slot, the quadrant's write-bus registers). Each
# register input that keeps less than the flow's hold margin at either corner
# gets a buffer of its own, the slowest that leaves it the setup floor at the
# slow corner, and another while the margin is not reached. The flow's own
# hold repair added 1,623 buffers in the tag partition and left the worst
# miss as it was.
proc path_slack {pin side scene} {
  set path [find_timing_paths -to $pin -path_delay $side -scenes $scene]
  expr {[llength $path] ? [get_property $path slack] : 1e9}
}

proc hold_slack {pin} {
  expr {min([path_slack $pin min slow], [path_slack $pin min fast])}
}

proc take_out {buffer} {
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set margin $::env(HOLD_SLACK_MARGIN)
set setup_floor 5
set delays {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set ends {}
foreach scene {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin] {
    set pin [get_full_name [get_property $path endpoint]]
    if {$pin ni $ends} { lappend ends $pin }
  }
}
puts "eco: [llength $ends] register inputs under $margin ps of hold"
set inserted 0
foreach name $ends {
  set pin [get_pins $name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  while {[hold_slack $pin] < $margin} {
    set buffer [insert_buffer -buffer_cell [lindex $delays 0] -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net]
    set fits 0
    foreach cell $delays {
      replace_cell $buffer $cell
      if {[path_slack $pin max slow] >= $setup_floor} { set fits 1; break }
    }
    if {!$fits} {
      take_out $buffer
      break
    }
    incr inserted
  }
  puts [format "eco: %s hold %.1f ps setup %.1f ps" $name [hold_slack $pin] [path_slack $pin max slow]]
}
puts "eco: $inserted hold buffers"
report_slack repaired

# Only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# wires of the changed nets and of the nets at the router's last violations
set changed {}
dict for {name pins} [net_entries $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} { lappend changed $name }
}
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations [regexp -all -inline {net:(\S+)} [read $drc]]
close $drc
set hemmed {}
foreach {match name} $violations {
  if {$name in {VDD VSS}} continue
  if {$name ni $changed} { lappend changed $name }
  if {$name ni $hemmed} { lappend hemmed $name }
}
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: [llength $changed] nets changed, $destroyed wires destroyed"

# In the tag partition the router reached the register file's edge pins from
# M5 straight above them, and the via's M4 end then lay inside the file, too
# near its own M4 supply stripes and blockage. For the route, M5 is blocked
# over each macro pin of a net at a violation, so that the wire comes in on
# M4 from outside.
set above [[ord::get_db_tech] findLayer M5]
set blocked {}
foreach name $hemmed {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set box [$iterm getBBox]
    lappend blocked [odb::dbObstruction_create $block $above [expr {[$box xMin] - 36}] [expr {[$box yMin] - 96}] \
      [expr {[$box xMax] + 36}] [expr {[$box yMax] + 96}]]
  }
}
puts "eco: M5 blocked over [llength $blocked] macro pins"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach obstruction $blocked { odb::dbObstruction_destroy $obstruction }
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
