proc fail {message} {
  puts stderr "flat timing: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "$name is not set" }
  return $default
}

proc peak_megabytes {} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  if {![regexp {VmHWM:\s+(\d+)} $text -> kilobytes]} { return ? }
  return [expr {$kilobytes / 1024}]
}

# A level's netlist, and a placement estimate of its parasitics, from a flow
# database. Runs ahead of the sign-off data use these in place of the
# sign-off command's layout/final.v and parasitics/CORNER.spef.
if {[info exists ::env(FLAT_FROM_DB)]} {
  read_db $::env(FLAT_FROM_DB)
  set physical {}
  set used {}
  foreach instance [[ord::get_db_block] getInsts] { dict set used [$instance getMaster] 1 }
  foreach master [dict keys $used] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
  write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
  if {[info exists ::env(FLAT_ESTIMATE)]} {
    foreach library [setting FLAT_LIBS] { read_liberty $library }
    source $::env(FLAT_RC)
    estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE)
  }
  exit 0
}

set started [clock milliseconds]
set top [setting FLAT_TOP]
set netlists [setting FLAT_NETLISTS]
set partitions [setting FLAT_PARTITIONS]
set libraries [setting FLAT_LIBS]
set sdc [setting FLAT_SDC]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clocking [setting FLAT_CLOCKS propagated]
set parasitics [setting FLAT_PARASITICS spef]
set report_file [setting FLAT_REPORT]
set path_count [setting FLAT_PATHS 10]
set partition_share 0.25

# inputs
foreach file $netlists {
  if {![file readable $file]} { fail "no netlist $file" }
}
if {$parasitics eq "none"} {
  set spefs {}
} else {
  set spefs [setting FLAT_SPEFS]
  if {[llength $spefs] != [llength $partitions] + 1} {
    fail "FLAT_SPEFS names [llength $spefs] files, and needs the top's and one for each of $partitions"
  }
  foreach file $spefs {
    if {![file readable $file]} { fail "no parasitics file $file" }
  }
}
foreach file [concat $libraries [list $sdc]] {
  if {![file readable $file]} { fail "no file $file" }
}
if {$clocking ni {propagated ideal}} { fail "FLAT_CLOCKS is $clocking, and must be propagated or ideal" }

# libraries and netlists
foreach library $libraries { read_liberty $library }
foreach file $netlists { read_verilog $file }
if {![link_design -no_black_boxes $top]} {
  fail "$top does not link: a cell of the netlists is in no Liberty file and no netlist (see above)"
}

# Each partition must come in as its own netlist, not as a timing view.
set module {}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} { fail "$top has no instance $instance" }
  if {![get_property $cell is_hierarchical]} {
    fail "$instance is linked as the leaf cell [get_property $cell ref_name], not from its netlist"
  }
  dict set module $instance [get_property $cell ref_name]
}

proc read_parasitics {} {
  global spefs partitions
  if {![llength $spefs]} return
  read_spef [lindex $spefs 0]
  foreach instance $partitions file [lrange $spefs 1 end] { read_spef -path $instance $file }
}

# The constraints ask for clock arrivals, after which the timer keeps each
# net's reduced model and misses a later load. The parasitics are read before
# them, so that the reference register is chosen on the real wires, and again
# after them.
read_parasitics
set ::clock_tree_built [expr {$clocking eq "propagated"}]
read_sdc $sdc
if {$clocking eq "propagated"} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# Drivers without parasitics: those without loads have no wire to extract
# and constants no timing, so only the rest count.
set unannotated 0
set partly 0
set missing {}
if {[llength $spefs]} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set list ""
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) unannotated} $name -> unannotated]} { set list whole; continue }
    if {[regexp {^Found (\d+) partially} $name -> partly]} { set list part; continue }
    if {$list ne "whole" || $name eq ""} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq "" || ![catch {sta::pin_sim_logic_value $pin} value] && $value in {0 1}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend missing $name }
  }
  if {[llength $missing]} {
    fail "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
  }
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc level {name} {
  foreach instance $::partitions {
    if {[string first $instance/ $name] == 0} { return $instance }
  }
  return top
}

proc instance_of {name} {
  set at [string last / $name]
  if {$at < 0} { return $name }
  string range $name 0 [expr {$at - 1}]
}

proc worst {paths} {
  set best ""
  foreach path $paths {
    if {$best eq "" || [$path slack] < [$best slack]} { set best $path }
  }
  return $best
}

proc worst_through {side pins} {
  worst [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
}

# The late clock arrival at the launching register, in ps; 0 for a port.
# The timer keeps the clock network's delays for ideal clocks too, so these
# take the clock's own latency.
proc launch_latency {path} {
  if {$::clocking eq "ideal"} { return [expr {[$path source_clk_latency] * 1e12}] }
  set pins [[$path path] pins]
  set start [get_property $path startpoint]
  set clock [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
  if {$clock eq "" || [instance_of [get_full_name $clock]] ne [instance_of [get_full_name $start]]} { return 0.0 }
  set late [sta::vertex_worst_arrival_path_rf [lindex [$clock vertices] 0] rise max]
  expr {$late eq "NULL" ? 0.0 : [$late arrival] * 1e12}
}

# {level delay}: the data delay of a path by level, from the launching edge.
# A cell's delay goes to its own level, a wire's to its level or to the top
# where it crosses a partition edge, and a bank input's delay to "port". The
# launch clock latency is left out.
proc delay_by_level {path} {
  set shares {}
  set previous ""
  set before [launch_latency $path]
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set here [level $name]
    if {$previous eq "" && [string first / $name] < 0} { set here port }
    if {$previous ne "" && [instance_of $previous] ne [instance_of $name] && [level $previous] ne $here} { set here top }
    set sum [expr {[dict exists $shares $here] ? [dict get $shares $here] : 0.0}]
    dict set shares $here [expr {$sum + $arrival - $before}]
    set previous $name
    set before $arrival
  }
  return $shares
}

# from the launching edge to the capturing edge, in ps
proc window {path} {
  set last [get_property [lindex [get_property $path points] end] arrival]
  expr {[$path target_clk_time] * 1e12 - ([$path data_arrival_time] * 1e12 - $last)}
}

# Register clock pins by level, the macros left out. Ideal clocks arrive at
# once, whatever the timer finds on the clock nets.
set registers {}
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_property [$pin instance] is_memory]} continue
  set here [level [get_full_name $pin]]
  dict incr registers $here
  if {$clocking eq "ideal"} continue
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} continue
  dict lappend arrivals $here [expr {([$late arrival] + [$early arrival]) / 2 * 1e12}]
}
set mean {}
foreach instance [concat top $partitions] {
  dict set mean $instance 0.0
  if {[dict exists $arrivals $instance]} {
    set values [dict get $arrivals $instance]
    dict set mean $instance [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
}

# The partitions' clock has the same name at the bank and at their ports.
set clock_name [setting FLAT_CLOCK clk]
set period [get_property [get_clocks $clock_name] period]
set report [open $report_file w]
proc out {args} { puts $::report [join $args] }

# header
out "flat timing: $top"
out "mode: $mode"
out "corner: $corner"
out "clocks: $clocking"
if {[llength $spefs]} {
  out "parasitics: spef, every loaded driver annotated ($unannotated drivers without loads or constant, $partly in part)"
  out "spef: top [lindex $spefs 0]"
  foreach instance $partitions file [lrange $spefs 1 end] { out "spef: $instance $file" }
} else {
  out "parasitics: none, netlists timed on pin loads alone"
}
foreach file $netlists { out "netlist: $file" }
foreach instance $partitions { out "partition: $instance [dict get $module $instance]" }
out "sdc: $sdc"
out "liberty: [llength $libraries] files"
foreach clock [all_clocks] { out "period: [get_name $clock] [get_property $clock period]" }

# summary
out "\n== summary"
out [format "%-6s %10s %14s %10s" check wns_ps tns_ps failing]
foreach {side label} {max setup min hold} {
  out [format "%-6s %10.1f %14.1f %10d" $label [worst_slack -$side] [total_negative_slack -$side] \
    [sta::endpoint_violation_count $side]]
}

# clock arrival
out "\n== clock arrival"
out [format "%-10s %10s %10s %10s %10s" level registers mean_ps min_ps max_ps]
foreach instance [concat top $partitions] {
  set count [expr {[dict exists $registers $instance] ? [dict get $registers $instance] : 0}]
  if {![dict exists $arrivals $instance]} {
    out [format "%-10s %10d %10s %10s %10s" $instance $count 0.0 - -]
    continue
  }
  set values [dict get $arrivals $instance]
  out [format "%-10s %10d %10.1f %10.1f %10.1f" $instance $count [dict get $mean $instance] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# worst paths across a partition edge
set boundary {}
foreach instance $partitions {
  lappend boundary {*}[get_pins $instance/* -filter "name != $clock_name"]
}
foreach {side label} {max setup min hold} {
  out "\n== crossing $label"
  out [format "%-9s %-24s %s %s" slack_ps levels startpoint endpoint]
  set found [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap path $found { list [$path slack] $path }]]
  foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
    set path [lindex $entry 1]
    set route {}
    foreach point [get_property $path points] {
      set here [level [get_full_name [get_property $point pin]]]
      if {[lindex $route end] ne $here} { lappend route $here }
    }
    out [format "%-9s %-24s %s %s" [ps [$path slack]] [join $route >] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Port groups: the worst setup path through each bus of a partition, its
# delay by level against the period's shares, and the delay that the outside
# takes as the partition's own constraints count it, from the mean clock
# arrival at its registers. What the ends take (clock skew, uncertainty,
# setup, and the delay of a bank port) is in ends_ps.
out "\n== port groups"
set columns "%-8s %-9s %-14s %-3s %9s %9s %-8s %-8s %8s %8s %8s %8s %8s %8s %8s %8s %10s %s %s"
out [format $columns instance module port dir setup_ps hold_ps from to part_ps top_ps other_ps ends_ps \
  part_max top_max other_max window_ps outside_ps startpoint endpoint]
foreach instance $partitions {
  set groups {}
  foreach pin [get_pins $instance/* -filter "name != $clock_name"] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    regsub {\[\d+\]$} $port {} bus
    dict lappend groups $bus $pin
  }
  foreach bus [lsort [dict keys $groups]] {
    set pins [dict get $groups $bus]
    set direction [get_property [lindex $pins 0] direction]
    set dir [expr {$direction eq "input" ? "in" : "out"}]
    set late [worst_through max $pins]
    set early [worst_through min $pins]
    set hold [expr {$early eq "" ? "-" : [ps [$early slack]]}]
    if {$late eq ""} {
      out [format $columns $instance [dict get $module $instance] $bus $dir - $hold - - - - - - - - - - - - -]
      continue
    }
    set slack [expr {[$late slack] * 1e12}]
    set from [level [get_full_name [get_property $late startpoint]]]
    set to [level [get_full_name [get_property $late endpoint]]]
    set shares [delay_by_level $late]
    set window [window $late]
    set part 0.0
    set top_delay 0.0
    set other 0.0
    dict for {where delay} $shares {
      if {$where eq $instance} {
        set part [expr {$part + $delay}]
      } elseif {$where eq "top"} {
        set top_delay [expr {$top_delay + $delay}]
      } elseif {$where ne "port"} {
        set other [expr {$other + $delay}]
      }
    }
    set ends [expr {$window - $part - $top_delay - $other - $slack}]
    set others [expr {$other > 0}]
    set top_max [expr {($others ? 1 - 2 * $partition_share : 1 - $partition_share) * $period}]
    set other_max [expr {$others ? $partition_share * $period : 0}]

    # outside delay as the partition's constraints count it
    set points [get_property $late points]
    set inside [lmap point $points { expr {[level [get_full_name [get_property $point pin]]] eq $instance} }]
    set last [get_property [lindex $points end] arrival]
    if {$dir eq "in"} {
      set at [lsearch $inside 1]
      if {$at < 0} { fail "the worst path through $instance/$bus has no point inside $instance" }
      set arrival [get_property [lindex $points $at] arrival]
      set outside [expr {$arrival - [dict get $mean $instance] + $period - $window}]
    } else {
      set at [lsearch -all $inside 1]
      if {![llength $at]} { fail "the worst path through $instance/$bus has no point inside $instance" }
      set arrival [get_property [lindex $points [lindex $at end]] arrival]
      set capture [expr {([$late target_clk_delay] - [$late crpr]) * 1e12}]
      set outside [expr {$period - $window + [dict get $mean $instance] - $capture + [$late margin] * 1e12 \
        + $last - $arrival}]
    }
    set numbers [lmap value [list $slack $hold $from $to $part $top_delay $other $ends [expr {$partition_share * $period}] \
      $top_max $other_max $window $outside] { expr {[string is double -strict $value] ? [format %.1f $value] : $value} }]
    out [format $columns $instance [dict get $module $instance] $bus $dir {*}$numbers \
      [get_full_name [get_property $late startpoint]] [get_full_name [get_property $late endpoint]]]
  }
}

# scan enable: its worst paths from the bank's pin, and the delay from the pin
# to the latest of them, which a tester allows between shift and capture
set enable [get_ports -quiet scan_en]
out "\n== scan enable"
set late ""
if {$enable ne ""} {
  set late [worst [find_timing_paths -from $enable -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  set early [worst [find_timing_paths -from $enable -path_delay min -group_path_count 1 -endpoint_path_count 1]]
}
if {$late eq ""} {
  out "not timed in this mode"
} else {
  # a point's arrival comes in the constraints' unit (ps), a path's slack in seconds
  set points [get_property $late points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  out [format "setup_ps: %.1f at %s" [expr {[$late slack] * 1e12}] [get_full_name [get_property $late endpoint]]]
  out [format "hold_ps: %.1f at %s" [expr {[$early slack] * 1e12}] [get_full_name [get_property $early endpoint]]]
  out [format "pin_to_end_ps: %.1f" $delay]
}

out "\n== session"
out "seconds: [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
out "peak_mb: [peak_megabytes]"
close $report
puts "flat timing: $mode $corner written to $report_file"
