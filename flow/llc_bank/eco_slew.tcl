# Repeaters around the tag partition
# The write bus and the near way's data cross the tag partition on M6 and M7
# between the die's south centre and the channels beside the partition, up
# to 550 um without a repeater, since no cell can sit over the partition and
# the repairs place their buffers on the straight line across it. Here each
# far load of such a net gets its own chain of repeaters along the shortest
# path through the top's own rows, one every REPEATER_SPACING at most.
set ::eco_start 6_0_eco.odb
source flow/llc_bank/eco_session.tcl
# Hold is mended as in the ECO. Padding every end that met the margin by
# a few ps ran into the buffer cap (RSZ-0060) after 1,004 hold buffers on
# b33, with three ends under the margin.
if {[info exists ::env(BANK_HOLD_REPAIR)]} { source $::env(BANK_HOLD_REPAIR) }
report_eco "repeaters before"
set slews [sta::max_slew_violation_count]
set worst [worst_slack -max -scene slow]
set total [total_negative_slack -max -scene slow]

remove_fillers
set before [net_entries $block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/llc_bank/pre_grt.tcl
global_route -start_incremental

# free grid
# A grid of 5 um squares over the die, each square free unless a macro or
# partition (with 2 um around it) covers its centre.
set dbu [$block getDbUnitsPerMicron]
set step 5.0
set die [$block getDieArea]
set columns [expr {int([$die xMax] / $dbu / $step)}]
set rows [expr {int([$die yMax] / $dbu / $step)}]
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend blocks [list [expr {[$box xMin] / $dbu - 2}] [expr {[$box yMin] / $dbu - 2}] \
    [expr {[$box xMax] / $dbu + 2}] [expr {[$box yMax] / $dbu + 2}]]
}
array set blocked {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {($column + 0.5) * $step}]
    set y [expr {($row + 0.5) * $step}]
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set blocked($column,$row) 1; break }
    }
  }
}

proc square {x y} {
  list [expr {min($::columns - 1, max(0, int($x / $::step)))}] [expr {min($::rows - 1, max(0, int($y / $::step)))}]
}

# nearest free square, searched in growing rings
proc free_square {from} {
  lassign $from column row
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set dc -$ring} {$dc <= $ring} {incr dc} {
      foreach dr [list [expr {$ring - abs($dc)}] [expr {abs($dc) - $ring}]] {
        set c [expr {$column + $dc}]
        set r [expr {$row + $dr}]
        if {$c >= 0 && $r >= 0 && $c < $::columns && $r < $::rows && ![info exists ::blocked($c,$r)]} {
          return [list $c $r]
        }
      }
    }
  }
  return $from
}

# shortest path over free squares, from the load back to the driver
proc free_path {from to} {
  set from [free_square $from]
  set to [free_square $to]
  array set came {}
  set came([join $from ,]) {}
  set queue [list $from]
  set head 0
  while {$head < [llength $queue]} {
    set here [lindex $queue $head]
    incr head
    if {$here eq $to} break
    lassign $here column row
    foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
      set c [expr {$column + $dc}]
      set r [expr {$row + $dr}]
      if {$c < 0 || $r < 0 || $c >= $::columns || $r >= $::rows} continue
      if {[info exists ::blocked($c,$r)] || [info exists came($c,$r)]} continue
      set came($c,$r) $here
      lappend queue [list $c $r]
    }
  }
  if {![info exists came([join $to ,])]} { return {} }
  set path {}
  for {set here $to} {$here ne {}} {set here $came([join $here ,])} { lappend path $here }
  return [lreverse $path]
}

# Wires may cross a block on the upper layers, repeaters may not. Of the two
# L-shaped paths, one that crosses no block for longer than the spacing is
# taken before the path around the blocks.
proc l_path {from to corner} {
  set path {}
  lassign $from c r
  lassign $to c1 r1
  set legs [expr {$corner ? {c r} : {r c}}]
  foreach axis $legs {
    if {$axis eq "c"} {
      while {$c != $c1} { lappend path [list $c $r]; incr c [expr {$c1 > $c ? 1 : -1}] }
    } else {
      while {$r != $r1} { lappend path [list $c $r]; incr r [expr {$r1 > $r ? 1 : -1}] }
    }
  }
  lappend path [list $c1 $r1]
}
proc longest_crossing {path} {
  set run 0
  set longest 0
  foreach square $path {
    if {[info exists ::blocked([join $square ,])]} { incr run } else { set run 0 }
    set longest [expr {max($longest, $run)}]
  }
  expr {$longest * $::step}
}
proc repeater_path {from to spacing} {
  set best {}
  foreach corner {0 1} {
    set path [l_path $from $to $corner]
    if {[longest_crossing $path] < $spacing && ($best eq {} || [llength $path] < [llength $best])} { set best $path }
  }
  expr {$best ne {} ? $best : [free_path $from $to]}
}

# repeater squares along a path from the load, each on a free square and as
# far on from the last as the spacing allows
proc repeater_squares {path spacing} {
  set squares {}
  set last [expr {[llength $path] - 1}]
  set here 0
  while {($last - $here) * $::step > $spacing} {
    set next $here
    for {set i [expr {$here + 1}]} {$i < $last && ($i - $here) * $::step <= $spacing} {incr i} {
      if {![info exists ::blocked([join [lindex $path $i] ,])]} { set next $i }
    }
    if {$next == $here} break
    lappend squares [lindex $path $next]
    set here $next
  }
  return $squares
}

proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# nets to repeat
# Every signal net with a load over 85% of the slew limit at the slow corner
# and more than REPEATER_SPACING between that load and its driver. Sign-off
# read 25 pins over the limit where this session reads 22.
set spacing $::env(REPEATER_SPACING)
set threshold [expr {0.85 * $::env(SLEW_LIMIT_PS)}]
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [set wire [$net getWire]] eq "NULL"} continue
  if {[$wire getLength] < $spacing * $dbu} continue
  if {[set driver [$net getFirstOutput]] eq "NULL"} continue
  set late 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $threshold} { set late 1 }
  }
  if {$late} { lappend nets $net }
}
puts "eco: [llength $nets] nets over [format %.0f $threshold] ps with more than $spacing um of wire"

# repeater chains
# Loads within 25 um of each other share a chain. The chain is built from the
# load back towards the driver, so that each new repeater drives the one
# after it.
set cell $::env(REPEATER_CELL)
set index 0
foreach net $nets {
  set driver [pin_place [$net getFirstOutput]]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set place [pin_place $iterm]
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set joined 0
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] anchor pins
      if {abs([lindex $anchor 0] - [lindex $place 0]) + abs([lindex $anchor 1] - [lindex $place 1]) < 25} {
        lset groups $g [list $anchor [concat $pins [list $name]]]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $place [list $name]] }
  }
  foreach group $groups {
    lassign $group anchor pins
    set path [repeater_path [square {*}$anchor] [square {*}$driver] $spacing]
    set length [expr {[llength $path] * $step}]
    set squares [repeater_squares $path $spacing]
    set loads $pins
    foreach place $squares {
      lassign $place column row
      set location [list [expr {($column + 0.5) * $step}] [expr {($row + 0.5) * $step}]]
      set repeater [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location $location \
        -buffer_name eco_repeater_$index -net_name eco_repeater_net_$index]
      set loads [list [get_full_name $repeater]/A]
      incr index
    }
    puts [format "eco: %s %d pins %.0f um from the driver, %d repeaters" [$net getName] [llength $pins] $length [llength $squares]]
  }
}
puts "eco: $index repeaters"
report_eco "repeaters placed"

set markers [reroute $before $masters]
extract_wires
report_eco "repeaters routed"

# The repeaters shift arrival times, so cells are sized where setup lost and
# hold is mended where it did, on the extracted wires.
set before [net_entries $block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_timing -setup -setup_margin 10 -skip_buffering -skip_gate_cloning -skip_last_gasp
repair_hold 1
incr markers [reroute $before $masters]
extract_wires
report_eco "repeaters sized"
report_checks -path_delay max -scene slow -group_path_count 5 -format end
report_check_types -max_slew -violators
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1

# kept only with fewer slew misses, no router marker and no worse setup
set now [sta::max_slew_violation_count]
set now_worst [worst_slack -max -scene slow]
set hold [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
if {$markers == 0 && $now < $slews && $hold >= 0 && ($now_worst >= 0 || $now_worst >= $worst)} {
  write_db $::env(RESULTS_DIR)/6_0_eco.odb
  puts "eco: repeaters kept"
} else {
  puts "eco: repeaters not kept"
}
