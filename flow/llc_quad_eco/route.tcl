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
read_sdc $::env(ECO_START_SDC)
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
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# A further call goes on from the last one's wires.
set calls 0
set violations -1
while {$violations != 0 && $calls < 3} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set file [open $::env(REPORTS_DIR)/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  incr calls
  puts "eco: detailed route $calls, $violations router violations"
}
write_def $::env(RESULTS_DIR)/6_0_route.def
