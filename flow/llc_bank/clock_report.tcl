# Clock arrival at the registers, the port registers, the macros and the
# partitions' clock pins, for each clock. Sourced into a session with the tree
# built and one corner loaded, so that each arrival is that corner's own.
set clock_out [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$::env(REPORTS_DIR)/clock_arrival.rpt"}]
set report [open $clock_out w]
source flow/llc_bank/insertion.tcl
set corner [expr {[llength $::env(CORNERS)] == 1 ? $::env(CORNERS) : "slow"}]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  expr {[string is double -strict $value] ? $value : ""}
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list $low $high $mean
}

# Registers next to the functional ports: the first behind an input, the last
# before an output. Scan and reset ports are left out, since they reach every
# flip-flop's scan input or only a synchronizer.
proc functional {ports} {
  lmap port $ports {
    if {[regexp {^(scan_|rst_n|axi_rst_n)} [get_name $port]]} continue
    set port
  }
}
set port_cells {}
foreach pin [get_fanout -from [functional [all_inputs -no_clocks]] -endpoints_only] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [functional [all_outputs]] -startpoints_only] {
  if {[get_property $pin direction] eq "input"} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set ports {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set value [arrival $pin]
    if {$value eq ""} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      lappend macros [list [get_full_name $pin] $value]
      continue
    }
    lappend registers $value
    if {[dict exists $port_cells [get_full_name $cell]]} { lappend ports $value }
  }
  if {![llength $registers]} continue
  lassign [spread $registers] low high mean
  puts $report [format "%s registers %d: insertion %.1f to %.1f ps, mean %.1f, skew %.1f" \
    $name [llength $registers] $low $high $mean [expr {$high - $low}]]
  if {[llength $ports]} {
    lassign [spread $ports] port_low port_high
    puts $report [format "%s port registers %d: %.1f to %.1f ps, at most %.1f ps from the register mean" \
      $name [llength $ports] $port_low $port_high [expr {max($port_high - $mean, $mean - $port_low)}]]
  }
  foreach entry [lsort -index 0 $macros] {
    lassign $entry pin value
    puts -nonewline $report [format "%s macro %s: %.1f ps, %+.1f from the register mean" $name $pin $value [expr {$value - $mean}]]
    set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    set view [partition_view $master $corner]
    if {$view ne ""} {
      set insertion [view_insertion $view]
      puts -nonewline $report [format ", with the view's %.1f ps of insertion %+.1f" $insertion [expr {$value + $insertion - $mean}]]
    }
    puts $report ""
  }
}
close $report
puts [exec cat $clock_out]
