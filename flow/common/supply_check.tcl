# supply connections of a finished level: every supply pin on a net, and each
# supply grid in one piece from its pins down to the cells
read_db $::env(RESULTS_DIR)/$::env(SUPPLY_DB)
set out [open $::env(REPORTS_DIR)/supply_check.rpt w]

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { incr unconnected }
  }
}
puts $out "supply pins unconnected $unconnected"

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result] || !$result} {
    puts $out "supply grid $net broken"
  } else {
    puts $out "supply grid $net connected"
  }
}
close $out
