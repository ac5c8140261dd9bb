# Hold repair keeps slack in hand at ends that already meet the margin. In
# b19 the global-route stage met the margin at every end after 6,672 hold
# buffers and added 10,097 more with the worst end unchanged, and on b26's
# routed database the ECO took 3,454 for 45 ends. Every repair that mends hold
# in this session mends only the ends under the margin.
if {![llength [info commands ::repair_timing_kept]]} {
  rename ::repair_timing ::repair_timing_kept
  proc ::repair_timing {args} {
    set setup [expr {"-setup" in $args}]
    set hold [expr {"-hold" in $args}]
    if {!("-recover_power" in $args) && ($hold || !$setup)} {
      lappend args -hold_missed_only
    }
    ::repair_timing_kept {*}$args
  }
}
