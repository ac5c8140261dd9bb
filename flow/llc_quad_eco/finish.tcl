source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_1_route.def
read_sdc $::env(ECO_START_SDC)
set block [ord::get_db_block]

# DEF keeps no dont_touch, so the spares that still sit on their tie cell get it back.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} continue
  set tied 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]]} { set tied 0 }
  }
  if {$tied} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "eco: $spares spares kept"

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)

# DEF keeps no rules of global connection either: those of the grid again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
