source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# netlists
# Each as a dictionary of cells (name to master and pins) and of the cell
# and pin that drive each net. Names lose their escapes, as in the layout's
# findInst.
proc read_netlist {path} {
  set file [open $path]
  set text [regsub -all {/\*.*?\*/|//[^\n]*} [read $file] {}]
  close $file
  set cells {}
  set drivers {}
  foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
    if {$master in {module input output inout wire assign}} continue
    set master_object [[ord::get_db] findMaster $master]
    if {$master_object eq "NULL"} { error "eco: no master $master for $name in $path" }
    set name [string trimleft $name \\]
    set pins {}
    foreach {match port value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set value [string trim $value]
      if {[string index $value 0] eq "\{"} {
        set bits [lmap bit [split [string trim $value "{}"] ","] { string trim $bit }]
        set width [llength $bits]
        set connections {}
        foreach bit $bits { lappend connections "$port\[[incr width -1]\]" $bit }
      } else {
        set connections [list $port $value]
      }
      foreach {pin net} $connections {
        set net [string trimleft $net \\]
        if {$net eq "" || [regexp {^\d+'[bh]} $net]} continue
        set mterm [$master_object findMTerm $pin]
        if {$mterm eq "NULL"} { error "eco: $master has no pin $pin ($name in $path)" }
        dict set pins $pin $net
        if {[$mterm getIoType] eq "OUTPUT"} { dict set drivers $net [list $name $pin] }
      }
    }
    dict set cells $name [list $master $pins]
  }
  return [list $cells $drivers]
}

proc registers {cells} {
  set names {}
  dict for {name entry} $cells {
    if {[[[ord::get_db] findMaster [lindex $entry 0]] isSequential]} { lappend names $name }
  }
  return $names
}

lassign [read_netlist $::env(ECO_NETLIST)] new_cells new_drivers
set frozen_cells [lindex [read_netlist $::env(ECO_FROZEN_NETLIST)] 0]
set new_registers [registers $new_cells]
set kept {}
foreach name $new_registers { dict set kept $name 1 }
set removed_registers {}
foreach name [registers $frozen_cells] {
  if {![dict exists $kept $name]} { lappend removed_registers $name }
}
set changed_registers [lsearch -all -inline -glob $new_registers $::env(ECO_REGISTERS)]
puts "eco: [llength $changed_registers] registers take a new fan-in, [llength $removed_registers] are removed"

# each signal net as its pins, with their cells' masters and places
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
set locations {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# The merge registers leave their old inputs, whose logic is swept below.
set loose {}
foreach name $changed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: register $name is not in the layout" }
  set old [[$inst findITerm D] getNet]
  if {$old eq "NULL"} continue
  [$inst findITerm D] disconnect
  lappend loose [$old getName]
}

# dead logic
# Gates whose outputs no longer reach a pin or a port go, and so on back
# along their inputs. Registers, spares and macros stay. Nets go by name,
# since a net met twice may be gone by then.
set cells_removed {}
proc sweep {nets} {
  global block cells_removed
  while {[llength $nets]} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set drivers {}
    set read 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { set read 1 }
    }
    if {$read} continue
    foreach inst $drivers {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [$inst isDoNotTouch]} continue
      set inputs {}
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
          lappend inputs [[$iterm getNet] getName]
        } elseif {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} {
          set dead 0
        }
      }
      if {!$dead} continue
      lappend cells_removed [$inst getName]
      odb::dbInst_destroy $inst
      lappend nets {*}$inputs
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
}
sweep $loose

# removed registers
# Each flip-flop leaves its scan chain, whose links close around it: the
# link to the next flip-flop, with its hold buffers, takes the net that
# drove this one's SI. A flip-flop that still drives anything but scan
# inputs is an error.
proc scan_only {net} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} continue
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] || ![scan_only $output]} { return 0 }
  }
  return 1
}

set clock_gates {}
foreach name $removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: removed register $name is not in the layout" }
  if {[$inst findITerm SI] eq "NULL"} {
    lappend clock_gates $inst
    continue
  }
  set chain [[$inst findITerm SI] getNet]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      if {![scan_only $net]} { error "eco: $name still drives more than its scan chain" }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        $load disconnect
        $load connect $chain
      }
      if {[llength [$net getBTerms]]} { error "eco: $name drives a port" }
    } else {
      lappend inputs [$net getName]
    }
  }
  lappend cells_removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
  sweep $inputs
}

# their clock gates, once the tree behind them is swept
foreach inst $clock_gates {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1} { error "eco: [$inst getName] still gates a clock" }
      continue
    }
    lappend inputs [$net getName]
  }
  set output [[$inst findITerm GCLK] getNet]
  lappend cells_removed [$inst getName]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && ![llength [$output getITerms]]} { odb::dbNet_destroy $output }
  sweep $inputs
}

# fan-in cones
# A gate of the new netlist is matched in the layout by a cell of the same
# function whose inputs sit on the same nets. Where none exists, the nearest
# free spare of that function within reach takes its place, and a new cell
# only where no spare is in reach.
#
# The gate that drives a changed register is never matched. Each register
# gets a driver of its own, placed beside the cell that drives the gate's
# input, so that a net of the frozen layout gains only a pin and a short
# branch, and the long wire to the register hangs on the new driver alone.
proc function {master} {
  regsub {x(p?\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}

proc kind {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}

# The flow bars SLVT inverters and buffers, so new cells take the LVT flavour
# of the spares.
proc layout_master {master} {
  regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} master
  return $master
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential] && [$inst isDoNotTouch]} {
    lappend spares $inst
  }
}
set spare_reach [expr {int($::env(SPARE_REACH) * $dbu)}]
set drive_length [expr {int($::env(DRIVE_LENGTH) * $dbu)}]
set keep_out [lmap value $::env(KEEP_OUT) { expr {int($value * $dbu)} }]
set macro_margin [expr {int($::env(MACRO_MARGIN) * $dbu)}]
set routed_sizes {}
if {[file exists $::env(DRIVER_SIZES)]} {
  set file [open $::env(DRIVER_SIZES)]
  foreach {register size} [read $file] { dict set routed_sizes $register $size }
  close $file
}
set repeat_length [expr {int($::env(REPEAT_LENGTH) * $dbu)}]
set spares_used {}
set cells_added {}
set isolators {}
set repeaters {}

proc take_spare {match master x y} {
  global spares spare_reach
  set best ""
  foreach inst $spares {
    if {[$match [[$inst getMaster] getName]] ne [$match $master]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance <= $spare_reach && ($best eq "" || $distance < $best_distance)} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set spares [lsearch -all -inline -not -exact $spares $best]
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
      if {[$iterm isInputSignal]} { $iterm disconnect }
    }
  }
  return $best
}

proc place_cell {match master x y} {
  global block db spares_used cells_added
  set inst [take_spare $match $master $x $y]
  if {$inst ne ""} {
    lappend spares_used [$inst getName]
  } else {
    set inst [odb::dbInst_create $block [$db findMaster [layout_master $master]] eco_cell_[llength $cells_added]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend cells_added [$inst getName]
  }
  return $inst
}

proc connect_cell {inst output inputs} {
  global block
  foreach {pin net} $inputs { [$inst findITerm $pin] connect $net }
  set net [odb::dbNet_create $block eco_net_[$inst getName]]
  [$inst findITerm $output] connect $net
  return $net
}

proc gate_output {master output inputs x y} {
  set stem [function $master]
  foreach iterm [[lindex $inputs 1] getITerms] {
    set inst [$iterm getInst]
    if {[function [[$inst getMaster] getName]] ne $stem || [$inst isDoNotTouch]} continue
    set same 1
    foreach {pin net} $inputs {
      set input [$inst findITerm $pin]
      if {$input eq "NULL" || [$input getNet] ne $net} { set same 0 }
    }
    set net [[$inst findITerm $output] getNet]
    if {$same && $net ne "NULL"} { return $net }
  }
  return [connect_cell [place_cell function $master $x $y] $output $inputs]
}

# An inverter or buffer that drives a register is sized by the distance from
# its place to the register: one step of drive for each DRIVE_LENGTH um.
# A register whose driver's routed wire called for more in an earlier pass
# takes the size listed for it in DRIVER_SIZES.
proc driver_master {master length} {
  global drive_length routed_sizes current_register
  if {![regexp {^(INV|BUF)x(\d+)(_ASAP7_75t_\w+)$} $master -> stem size flavour]} { return $master }
  set size [expr {max($size, 1 + $length / $drive_length)}]
  if {[dict exists $routed_sizes $current_register]} { set size [expr {max($size, [dict get $routed_sizes $current_register])}] }
  set size [expr {min($size, $::env(LARGEST_DRIVE))}]
  while {$size > 1 && [[ord::get_db] findMaster ${stem}x$size$flavour] eq "NULL"} { incr size -1 }
  return ${stem}x$size$flavour
}

# A driver whose place falls in the keep-out box moves straight up or down to
# the box's edge that faces its register, since the held wiring fills the
# box's horizontal tracks (M2 and M4) and leaves vertical ones free: from the
# west edge, the rd_code nets of e16 went round the band's east end, up to
# 156 um for 18 um. Where a macro stands above the box within MACRO_MARGIN
# of the column, the driver goes down: the way up then leads through the
# macro's corner, where trial e17's nets broke the router's rules.
proc over_macro {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x + $margin > [$box xMin] && $x - $margin < [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
  }
  return 0
}

proc driver_place {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
  }
  return [list $x $y]
}

# A driver moved out of the box leaves an isolator beside the cell that drives
# each of its inputs, so that the frozen net gains a short branch only. The
# wire down to the box's edge would otherwise load that net: the rd_code
# registers' QN reached 0.216 ns of slew under 48 um of it in layout e32.
proc own_driver {master output inputs x y} {
  global keep_out macro_margin isolators repeat_length
  lassign [driver_place [lindex $inputs 1] $x $y] place_x place_y
  lassign $keep_out low_x low_y high_x high_y
  if {$place_x > $low_x && $place_x < $high_x && $place_y > $low_y && $place_y < $high_y} {
    set isolated {}
    foreach {pin net} $inputs {
      set isolator [place_cell kind $::env(ISOLATOR) {*}[driver_place $net $x $y]]
      lappend isolators [$isolator getName]
      lappend isolated $pin [connect_cell $isolator Y [list A $net]]
    }
    set inputs $isolated
    if {$y >= $high_y && ![over_macro $place_x [expr {$high_y + $macro_margin}] $macro_margin]} {
      set place_y $high_y
    } else {
      set place_y $low_y
    }
  }
  set length [expr {abs($place_x - $x) + abs($place_y - $y)}]
  if {$length <= $repeat_length} {
    set master [driver_master [layout_master $master] $length]
    return [connect_cell [place_cell kind $master $place_x $place_y] $output $inputs]
  }

  # A wire longer than REPEAT_LENGTH is split by a repeater halfway along its
  # path, across first and then up or down, since its own resistance keeps the
  # far end's slew over the limit whatever the driver's size.
  set half [expr {$length / 2}]
  set across [expr {abs($x - $place_x)}]
  if {$half <= $across} {
    set middle_x [expr {$place_x + ($x > $place_x ? $half : -$half)}]
    set middle_y $place_y
  } else {
    set middle_x $x
    set middle_y [expr {$place_y + ($y > $place_y ? 1 : -1) * ($half - $across)}]
  }
  set net [connect_cell [place_cell kind [driver_master [layout_master $master] $half] $place_x $place_y] $output $inputs]
  set repeater [place_cell kind [driver_master $::env(REPEATER) [expr {$length - $half}]] $middle_x $middle_y]
  lappend ::repeaters [$repeater getName]
  return [connect_cell $repeater Y [list A $net]]
}

# the layout's net for a net of the new netlist, built where it is missing
proc layout_net {name x y {own 0}} {
  global block new_cells new_drivers mapped
  if {!$own && [dict exists $mapped $name]} { return [dict get $mapped $name] }
  if {![dict exists $new_drivers $name]} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "eco: $name has no driver in the new netlist" }
    return [$port getNet]
  }
  lassign [dict get $new_drivers $name] cell output
  lassign [dict get $new_cells $cell] master pins
  if {[[[ord::get_db] findMaster $master] isSequential]} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "eco: register $cell is not in the layout" }
    set net [[$inst findITerm $output] getNet]
  } else {
    set inputs {}
    dict for {pin input} $pins {
      if {$pin ne $output} { lappend inputs $pin [layout_net $input $x $y] }
    }
    if {![llength $inputs]} { error "eco: $cell ($master) has no input" }
    if {$own} { return [own_driver $master $output $inputs $x $y] }
    set net [gate_output $master $output $inputs $x $y]
  }
  dict set mapped $name $net
  return $net
}

# Only the data input changes: clock, scan and enable pins keep the layout's
# own nets, which differ from the new netlist's by the tree and the scan.
set mapped {}
foreach name $changed_registers {
  set current_register $name
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  [$inst findITerm D] connect [layout_net [dict get [lindex [dict get $new_cells $name] 1] D] $x $y 1]
}

# input links
# Each cell named in INPUT_LINKS leaves its link: with "none" its loads take
# its input net, otherwise a new cell of the master named takes its pins.
set replacements {}
foreach {name master} $::env(INPUT_LINKS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: input link cell $name is not in the layout" }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] x y
  lappend cells_removed $name
  odb::dbInst_destroy $inst
  if {$master eq "none"} {
    foreach load [$output getITerms] {
      $load disconnect
      $load connect $input
    }
    odb::dbNet_destroy $output
    continue
  }
  set new [odb::dbInst_create $block [$db findMaster $master] eco_cell_[llength $cells_added]]
  $new setLocation $x $y
  $new setPlacementStatus PLACED
  [$new findITerm A] connect $input
  [$new findITerm Y] connect $output
  lappend cells_added [$new getName]
  lappend replacements [$new getName]
}

set sizes {}
foreach name [concat $cells_added $spares_used] {
  dict incr sizes [[[$block findInst $name] getMaster] getName]
}
puts "eco: drivers [lsort -stride 2 -index 0 $sizes]"

puts "eco: [llength $cells_added] cells added ([llength $isolators] isolators, [llength $repeaters] repeaters,\
  [llength $replacements] replacements), [llength $spares_used] spares used, [llength $cells_removed] cells removed"
foreach name $spares_used { puts "eco: spare $name" }
foreach name $cells_added { puts "eco: added $name" }

# wires of the changed nets
# Their old paths are written out as well, with the pins that a net gained.
set rerouted {}
set after [net_entries $block]
set paths [open $::env(RESULTS_DIR)/6_0_eco_paths.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    lappend rerouted $name
    if {[$net getWire] eq "NULL"} continue
    set kind kept
    set old_pins [lmap pin [dict get $before $name] { lrange $pin 0 1 }]
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $old_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]] >= 0} continue
      set kind grown
      set box [$iterm getBBox]
      puts $paths "$name pin M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      foreach layer $layers {
        puts $paths "$name $kind $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
}
close $paths
set removed_nets {}
foreach name [dict keys $before] {
  if {[$block findNet $name] eq "NULL"} { lappend removed_nets $name }
}

# new cells on sites clear of held wiring
source flow/llc_quad_eco/sites.tcl
index_held_wiring
index_sites $cells_added
set drivers [lmap name $cells_added { if {$name in $isolators || $name in $replacements} continue; set name }]
set beside [lmap name [concat $isolators $replacements] { if {$name ni $cells_added} continue; set name }]
lassign [place_on_clear_sites $beside [expr {int($::env(SITE_REACH) * $dbu)}] {0 0 0 0}] shifts unclear
lassign [place_on_clear_sites $drivers [expr {int($::env(SITE_REACH) * $dbu)}] $keep_out] driver_shifts driver_unclear
set shifts [lsort -integer [concat $shifts $driver_shifts]]
lappend unclear {*}$driver_unclear
puts "eco: [llength $shifts] new cells on clear sites (median shift [expr {[lindex $shifts [expr {[llength $shifts] / 2}]] / double($dbu)}] um,\
  largest [expr {[lindex $shifts end] / double($dbu)}] um), [llength $unclear] without"

# Only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set placed {}
foreach name $cells_added { dict set placed $name [[$block findInst $name] getLocation] }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} { incr moved }
}
set legalized 0
foreach name $cells_added {
  if {[dict get $placed $name] ne [[$block findInst $name] getLocation]} { incr legalized }
}
puts "eco: $moved cells moved, $legalized new cells moved by legalization"
check_placement -verbose

# nets in the way of new pins
set cleared [clear_in_the_way [concat $cells_added $spares_used]]
puts "eco: [llength $rerouted] nets changed pins, [llength $cleared] more lie in the way of new pins,\
  [llength $removed_nets] nets removed"

set report [open $::env(REPORTS_DIR)/eco_changes.rpt w]
foreach {kind names} [list spare $spares_used added $cells_added removed $cells_removed rerouted $rerouted \
    cleared $cleared net_removed $removed_nets] {
  foreach name $names {
    set master [expr {[dict exists $masters $name] ? [dict get $masters $name] : ""}]
    puts $report [string trim "$kind $name $master"]
  }
}
close $report
write_def $::env(RESULTS_DIR)/6_0_eco.def
