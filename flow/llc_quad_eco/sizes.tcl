# Drive strength that each new driver's routed wire calls for, one step of
# drive for each ROUTED_REACH um, kept with the sizes of earlier passes. The
# next pass of the stage sizes its drivers from this list.
source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_1_route.def
set block [ord::get_db_block]
set reach [expr {int($::env(ROUTED_REACH) * [$block getDbUnitsPerMicron])}]

set sizes {}
if {[file exists $::env(DRIVER_SIZES)]} {
  set file [open $::env(DRIVER_SIZES)]
  foreach {register size} [read $file] { dict set sizes $register $size }
  close $file
}

set grown 0
foreach inst [$block getInsts] {
  if {![string match eco_cell_* [$inst getName]]} continue
  if {![regexp {^INVx(\d+)_} [[$inst getMaster] getName] -> size]} continue
  set net [[$inst findITerm Y] getNet]
  set register ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set register [[$iterm getInst] getName] }
  }
  set needed [expr {min(([[$net getWire] getLength] + $reach - 1) / $reach, $::env(LARGEST_DRIVE))}]
  if {$needed <= $size || ([dict exists $sizes $register] && [dict get $sizes $register] >= $needed)} continue
  dict set sizes $register $needed
  incr grown
}
set file [open $::env(DRIVER_SIZES) w]
dict for {register size} $sizes { puts $file "$register $size" }
close $file
puts "eco: $grown drivers need more drive for their routed wire, [dict size $sizes] listed"
