# Clock balance of the partitions on the changed quadrant's views
# The top's tree delays each partition's clock pin with BUFx4f cells until the
# middle of its view's insertion delay meets the mean arrival at the top's
# registers (flow/llc_bank/post_cts.tcl). The changed quadrant's insertion
# delay is 16 ps longer at the slow corner, because its new wires run beside
# the clock trunk in the band, so each quadrant's registers come that much
# later than the top's. A partition whose registers are late by more than
# BALANCE_LATE ps loses delay cells, last first, while that leaves them
# within BALANCE_LATE of the mean, the window that the tree stage left.
set ::eco_start 6_0_eco.odb
source flow/llc_bank/eco_session.tcl
source flow/llc_bank/insertion.tcl
report_eco start

proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  expr {$sum / $count}
}

set before [net_entries $block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/llc_bank/pre_grt.tcl
global_route -start_incremental

set target [register_mean clk]
puts [format "eco: register mean arrival %.1f ps" $target]
set removed 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} { lappend partitions $inst }
}
foreach inst $partitions {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set insertion [view_insertion [partition_view $master slow]]
  set late [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion - $target}]
  set taken 0
  while {$late > $::env(BALANCE_LATE)} {
    set pin [$inst findITerm clk]
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ${name}_clock_delay_* [[$driver getInst] getName]]} break
    set buffer [$driver getInst]
    set delay [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
      - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    if {$late - $delay < -$::env(BALANCE_LATE)} break
    set input [[$buffer findITerm A] getNet]
    set output [$pin getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $pin connect $input
    set late [expr {$late - $delay}]
    incr taken
  }
  incr removed $taken
  puts [format "eco: %s %d delay cells taken out, its registers %.1f ps after the register mean" $name $taken $late]
}

# A partition whose paths still miss setup on one side takes the delay cell
# next to its pin in the size or threshold voltage from BALANCE_CELLS, or
# loses it, whichever gives the best of the worse setup slack of its outputs
# and inputs at the slow corner, as long as the hold of every path through it
# keeps BALANCE_HOLD ps at both corners in both modes.
proc partition_slack {name side scenes direction} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -scenes $scenes -$direction [get_cells $name] -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc balance_figures {name} {
  set setup [expr {min([partition_slack $name max slow from], [partition_slack $name max slow to])}]
  set hold [expr {min([partition_slack $name min {fast shift_fast slow shift_slow} from], \
    [partition_slack $name min {fast shift_fast slow shift_slow} to])}]
  list $setup $hold
}
foreach inst $partitions {
  set name [$inst getName]
  lassign [balance_figures $name] setup hold
  if {$setup >= 0} continue
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ${name}_clock_delay_* [[$driver getInst] getName]]} continue
  set buffer [$driver getInst]
  set original [$buffer getMaster]
  set best [list $original $setup]
  foreach cell $::env(BALANCE_CELLS) {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    lassign [balance_figures $name] trial_setup trial_hold
    puts [format "eco: %s delay cell as %s: setup %.1f ps, hold %.1f ps" $name $cell $trial_setup $trial_hold]
    if {$trial_hold >= $::env(BALANCE_HOLD) && $trial_setup > [lindex $best 1]} { set best [list [$buffer getMaster] $trial_setup] }
  }
  $buffer swapMaster [lindex $best 0]

  # the cell taken out, and put back as chosen if that does not gain
  set pin [$inst findITerm clk]
  set input [[$buffer findITerm A] getNet]
  set output [$pin getNet]
  set cell [$buffer getName]
  set net [$output getName]
  set location [$buffer getLocation]
  set orient [$buffer getOrient]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $pin connect $input
  lassign [balance_figures $name] trial_setup trial_hold
  puts [format "eco: %s delay cell taken out: setup %.1f ps, hold %.1f ps" $name $trial_setup $trial_hold]
  if {$trial_hold >= $::env(BALANCE_HOLD) && $trial_setup > [lindex $best 1]} {
    puts [format "eco: %s without its last delay cell, setup %.1f ps" $name $trial_setup]
    continue
  }
  $pin disconnect
  set buffer [odb::dbInst_create $block [lindex $best 0] $cell]
  set output [odb::dbNet_create $block $net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setOrient $orient
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s delay cell %s, setup %.1f ps" $name [[lindex $best 0] getName] [lindex $best 1]]
}

# A partition named in BALANCE_EARLY loses the delay cell next to its pin,
# so that its registers come earlier: flat timing reads its outputs that
# cross the bank later than its Liberty view gives them (run f11: u_quad1's
# scan_out[0] to scan_out[3], -11.0 ps flat at SS against +43.2 ps through the
# view), while its inputs keep setup in hand. The cell stays if that would
# leave a path through the partition under BALANCE_HOLD ps of hold.
foreach name $::env(BALANCE_EARLY) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: BALANCE_EARLY names $name, which is no instance" }
  set pin [$inst findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match ${name}_clock_delay_* [[$driver getInst] getName]]} {
    puts "eco: $name has no delay cell at its clock pin"
    continue
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set output [$pin getNet]
  set cell [$buffer getName]
  set net [$output getName]
  set master [$buffer getMaster]
  set location [$buffer getLocation]
  set orient [$buffer getOrient]
  lassign [balance_figures $name] setup hold
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $pin connect $input
  lassign [balance_figures $name] trial_setup trial_hold
  puts [format "eco: %s delay cell taken out: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
    $name $trial_setup $setup $trial_hold $hold]
  if {$trial_hold >= $::env(BALANCE_HOLD)} continue
  $pin disconnect
  set buffer [odb::dbInst_create $block $master $cell]
  set output [odb::dbNet_create $block $net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setOrient $orient
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  puts "eco: $name keeps its delay cell, for hold"
}

# A partition named in BALANCE_TAP (as name or name:stages) whose clock pin
# is the only load of a tree buffer takes its clock from that buffer's input,
# a stage earlier, and so on for the stages named. Flat
# timing reads a quadrant's outputs about 16 ps later and its inputs about
# 17 ps earlier than the top does through the quadrant's Liberty view (runs
# f5, f6 and f12), so a quadrant whose output crosses the bank needs its
# registers further ahead of the register mean than the view's setup would
# choose: u_quad1's scan_out[0] runs 572 um to scan_out[3] and u_quad3's to
# scan_out[9]. The routed repair then restores setup on the partition's inputs and hold on its
# outputs, which this trades against each other through the view.
foreach entry $::env(BALANCE_TAP) {
  lassign [split $entry :] name stages
  if {$stages eq ""} { set stages 1 }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: BALANCE_TAP names $name, which is no instance" }
  set pin [$inst findITerm clk]
  lassign [balance_figures $name] setup hold
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set moved {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set output [$pin getNet]
    set driver [$output getFirstOutput]
    if {$driver eq "NULL" || [llength [$output getITerms]] != 2} {
      puts "eco: $name shares its clock net with other loads, its tap stays"
      break
    }
    set buffer [$driver getInst]
    lappend moved [$buffer getName]
    set input [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $pin connect $input
  }

  lassign [balance_figures $name] trial_setup trial_hold
  puts [format "eco: %s clocked ahead of %s, %.1f ps earlier: setup %.1f ps (was %.1f), hold %.1f ps (was %.1f)" \
    $name [join $moved {, }] [expr {$arrival - [get_property [get_pins $name/clk] arrival_max_rise]}] $trial_setup $setup \
    $trial_hold $hold]
}

# The tree buffers that clock nothing but these partitions' pins take the cell
# of BALANCE_TAP_CELLS, or keep their own, that brings the latest of those
# pins earliest, each buffer from the partitions' pins up.
set tap_pins {}
foreach entry $::env(BALANCE_TAP) { lappend tap_pins [lindex [split $entry :] 0]/clk }
proc tap_cone {buffer tap_pins} {
  set pins {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set pin [$load getName]/[[$iterm getMTerm] getName]
    if {$pin in $tap_pins} {
      lappend pins $pin
    } elseif {[string match BUF* [[$load getMaster] getName]]} {
      set below [tap_cone $load $tap_pins]
      if {![llength $below]} { return {} }
      lappend pins {*}$below
    } else {
      return {}
    }
  }
  return $pins
}
proc latest_arrival {pins} {
  set latest -1e9
  foreach pin $pins { set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}] }
  return $latest
}
set tap_buffers {}
foreach pin $tap_pins {
  set net [[$block findInst [lindex [split $pin /] 0]] findITerm clk]
  set net [$net getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || ![llength [set cone [tap_cone $buffer $tap_pins]]]} break
    if {![dict exists $tap_buffers [$buffer getName]]} { dict set tap_buffers [$buffer getName] $cone }
    set net [[$buffer findITerm A] getNet]
  }
}
dict for {name cone} $tap_buffers {
  set buffer [$block findInst $name]
  set best [$buffer getMaster]
  set earliest [latest_arrival $cone]
  foreach master $::env(BALANCE_TAP_CELLS) {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set trial [latest_arrival $cone]
    if {$trial < $earliest} { set best [$buffer getMaster]; set earliest $trial }
  }
  $buffer swapMaster $best
  puts [format "eco: tree buffer %s as %s, clocking %s by %.1f ps" $name [$best getName] [join [lsort -unique $cone] {, }] $earliest]
}

reroute $before $masters
extract_wires
report_eco balanced
write_db $::env(RESULTS_DIR)/6_0_eco.odb
