# Slack at each corner, overflow after global routing, and the cells; the
# caller names the stage in summary_stage.
set summary $::env(REPORTS_DIR)/${summary_stage}_summary.rpt
set file [open $summary w]
foreach scene {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end > $summary.tmp
    set text [read [set checks [open $summary.tmp]]]
    close $checks
    set slack [expr {[regexp {(-?[\d.]+) \((?:VIOLATED|MET)\)} $text -> value] ? $value : "none"}]
    puts $file "$scene [expr {$side eq "max" ? "setup" : "hold"}] worst slack $slack"
  }
}
file delete $summary.tmp
close $file
report_tns -max >> $summary
report_tns -min >> $summary

# Overflow after the stage's last global route, which is the incremental one
# behind power recovery when the flow repairs on the global routes.
set overflow -
set final $::env(REPORTS_DIR)/congestion.rpt
set last $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $last] && (![file exists $final] || [file mtime $last] >= [file mtime $final])} { set final $last }
if {$summary_stage eq "grt" && [file exists $final]} {
  set overflow 0
  set congestion [open $final]
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $congestion]] {
    incr overflow [expr {$usage - $capacity}]
  }
  close $congestion
}

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / 1e6}]
}
set file [open $summary a]
puts $file "overflow $overflow"
puts $file "cells $cells, cell area [format %.1f $area] um2"
close $file
report_design_area >> $summary

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/${summary_stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $::env(REPORTS_DIR)/${summary_stage}_hold.rpt
report_clock_skew > $::env(REPORTS_DIR)/${summary_stage}_skew.rpt
