# The flow's own SDC names the slow library in set_driving_cell, which a
# session with the fast corner alone can't read, so the committed SDC is
# read behind the tree instead.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CLOCK_DB).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_DB) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
source flow/llc_bank/clock_report.tcl

# The worst setup and hold slack of the paths between the two clocks, which
# bound how far apart the chip may bring their rising edges to the pins.
set report [open $clock_out a]
foreach {from to} {axi_clk clk clk axi_clk} {
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { error "clock report: no $check path from $from to $to" }
    puts $report [format "%s to %s %s slack %.1f ps" $from $to $check [get_property [lindex $paths 0] slack]]
  }
}
close $report
