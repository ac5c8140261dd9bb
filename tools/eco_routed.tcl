# Routed repair of the top, after the ECO stage (flow/llc_bank/eco.tcl).
#
# It starts the ECO session on the database that the ECO kept (6_0_eco.odb)
# and calls laypnr's repair_routed_timing, which repairs setup, hold and the
# slew and load limits on extracted parasitics, routes the changed nets,
# extracts again and undoes a round that loses. With -all_gains it also
# reroutes late nets that went round another net's wires, and buffers them
# where they did. The session times both modes at both corners.
#
# In a trial on the kept database of top b15 (the second ECO round left
# -24.7 ps and 82 failing endpoints), this took the slow corner to -23.2 ps
# on 9 endpoints in under three minutes; the scan output paths from the
# partitions and most near-way paths were closed by it. In top b16 it took
# the session's figure from -30.8 ps (TNS -176.4 ps) to -28.6 ps (TNS
# -110.4 ps), and sign-off run llc_bank.c9 measured -24.9 ps on 11 endpoints
# with no slew limit broken.
set ::eco_start 6_0_eco.odb
source flow/llc_bank/eco_session.tcl
report_eco kept
set worst [worst_slack -max -scene slow]
set total [total_negative_slack -max -scene slow]
set slews [sta::max_slew_violation_count]
set hold [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/llc_bank/pre_grt.tcl

# Area is cheap here next to the period: the repair's report at the default
# price said that 1% of the period was worth 2.7% of area.
set_opt_config -area_per_period 20
# The router is bounded by iterations, not by wall time, so that the result
# does not depend on the machine or its load.
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -all_gains -more_rounds -skip_antennas \
  -route_args $route_args

# The design rules of the routed result, counted by the router, decide with
# the timing whether the database is kept.
set drc $::env(REPORTS_DIR)/eco_routed_drc.rpt
detailed_route -check_only -output_drc $drc
set file [open $drc]
set markers [regexp -all {violation type:} [read $file]]
close $file
puts "eco: routed repair $markers router markers"
extract_wires
report_eco "routed repair"

set now_hold [tcl::mathfunc::min [worst_slack -min -scene fast] [worst_slack -min -scene shift_fast]]
set now_worst [worst_slack -max -scene slow]
set now_total [total_negative_slack -max -scene slow]
if {$markers == 0 && [sta::max_slew_violation_count] <= $slews && ($now_hold >= 0 || $now_hold >= $hold)
    && ($now_worst > $worst || ($now_worst == $worst && $now_total > $total))} {
  write_db $::env(RESULTS_DIR)/6_0_eco.odb
  puts "eco: routed repair kept"
} else {
  puts "eco: routed repair not kept"
}
