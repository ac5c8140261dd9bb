# Routes the nets that the ECO stage left without wire, in a session of its
# own read from the stage's DEF. Every other signal net is made special, with
# its shapes as special wires, so that the router can neither move nor rip
# it up. Only the new wiring is taken from here (flow/llc_quad_eco/splice.py).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/6_0_eco.def
# The frozen constraints may name a register that the change removes as the
# port budgets' reference, so the budgets are taken again on this database.
set ::clock_tree_built 1
source $::env(QUAD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# held nets
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M2 0
set_global_routing_layer_adjustment M4 0

# The held wiring fills the east end of the band, where the new drivers'
# nets leave their rd_code registers. Global routing counts the tracks there
# as free when the detailed router cannot use them, so their capacity is cut
# and the guides spread out of the box.
set crowded [lrange $::env(CROWDED) 0 3]
foreach {layer adjustment} {M2 0.3 M3 0.4 M4 0.3 M5 0.4} {
  set_global_routing_region_adjustment $crowded -layer $layer -adjustment $adjustment
}
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/6_0_route.guide

# Nets of the frozen layout keep to their old paths
# (flow/llc_quad_eco/guides.py), so that the region's cut pushes only the new
# nets out.
file delete $::env(RESULTS_DIR)/6_0_route_free.txt
exec python3 flow/llc_quad_eco/guides.py $::env(RESULTS_DIR)/6_0_route.guide \
  $::env(RESULTS_DIR)/6_0_eco_paths.txt $::env(RESULTS_DIR)/6_0_route_old.guide
read_guides $::env(RESULTS_DIR)/6_0_route_old.guide

# A further call goes on from the last one's wires, while the count falls.
set calls 0
set violations -1
set last -1
while {$violations != 0 && $calls < 3 && ($last < 0 || $violations < $last)} {
  set last [expr {$violations < 0 ? 1 << 30 : $violations}]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set file [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  incr calls
  puts "eco: detailed route $calls, $violations router violations"
}

# Nets that the calls leave in violations on their old paths get their global
# routes back beside them, and the router goes on.
set rounds 0
while {$violations != 0 && $rounds < 2} {
  set file [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set names [lsort -unique [lmap name [regexp -all -inline {net:\S+} [read $file]] { string range $name 4 end }]]
  close $file
  set file [open $::env(RESULTS_DIR)/6_0_route_free.txt a]
  puts $file [join $names "\n"]
  close $file
  exec python3 flow/llc_quad_eco/guides.py $::env(RESULTS_DIR)/6_0_route.guide \
    $::env(RESULTS_DIR)/6_0_eco_paths.txt $::env(RESULTS_DIR)/6_0_route_old.guide \
    $::env(RESULTS_DIR)/6_0_route_free.txt
  read_guides $::env(RESULTS_DIR)/6_0_route_old.guide
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set file [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  incr rounds
  puts "eco: [llength $names] nets freed from their old paths, $violations router violations"
}
write_def $::env(RESULTS_DIR)/6_0_route.def
if {$violations != 0} { error "eco: $violations router violations left" }
