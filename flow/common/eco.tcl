source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# extracted wires, read for each corner
# A short at the router's last violations stops the extraction. The nets
# there are routed again below, so until then their faults are let stand.
define_process_corner -ext_model_index 0 X
if {[catch { extract_parasitics -ext_model_file $::env(RCX_RULES) } message]} {
  puts "eco: extraction stopped ($message), extracted again with the router's faults let stand"
  extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
}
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
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental

# port buffers
# Timing repair takes a port's buffer out where the buffer only cost delay,
# and sign-off wants a buffer or inverter behind every input. Each input whose
# net reaches anything else gets a buffer beside its pin again.
set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match {[BHI][UBN]*} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$net getName]] -location $location \
    -buffer_name eco_port -net_name eco_port_net
  puts "eco: port buffer on [$bterm getName]"
  incr port_buffers
}
puts "eco: $port_buffers port buffers"

# slew and capacitance
repair_design -slew_margin 10 -cap_margin 10
report_slack slew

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

# Where no buffer fits, the cells of the fast path take a slower threshold
# voltage, or a delay cell the next size up, one at a time while setup keeps
# its floor.
proc slower {master} {
  if {![regexp {^(\w+?)(\d?)(xp67)?_ASAP7_75t_(SL|L|R)$} $master -> stem size xp flavour]} { return {} }
  set flavours [lrange {SL L R} [expr {[lsearch {SL L R} $flavour] + 1}] end]
  set candidates [lmap next $flavours { string cat $stem $size $xp _ASAP7_75t_ $next }]
  if {$stem eq "HB" && $size < 4} {
    foreach next [lrange {SL L R} [lsearch {SL L R} $flavour] end] {
      lappend candidates HB[expr {$size + 1}]xp67_ASAP7_75t_$next
    }
  }
  return $candidates
}

proc slow_path {pin margin setup_floor} {
  global swapped_cells
  set path [find_timing_paths -to $pin -path_delay min -scenes fast]
  foreach point [lrange [get_property $path points] 1 end-1] {
    if {[hold_slack $pin] >= $margin} break
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    foreach candidate [slower $master] {
      set before [hold_slack $pin]
      replace_cell $cell $candidate
      if {[hold_slack $pin] > $before && [path_slack $pin max slow] >= $setup_floor} {
        puts "eco: [get_full_name $cell] $master to $candidate"
        incr swapped_cells
        set master $candidate
      } else {
        replace_cell $cell $master
      }
    }
  }
}

set swapped_cells 0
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
  if {[hold_slack $pin] < $margin} { slow_path $pin $margin $setup_floor }
  puts [format "eco: %s hold %.1f ps setup %.1f ps" $name [hold_slack $pin] [path_slack $pin max slow]]
}
puts "eco: $inserted hold buffers, $swapped_cells cells slowed"
report_slack repaired

# Only new and resized cells move.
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
