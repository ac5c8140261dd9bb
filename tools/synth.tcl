set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out $out/stages
set_thread_count $::env(NUM_CORES)

# libraries at the slow corner, macros last since the first file sets the units
set kit {}
foreach vt {LVT RVT SLVT} {
  foreach name {AO_@_SS_nldm_211120.lib.gz INVBUF_@_SS_nldm_220122.lib.gz OA_@_SS_nldm_211120.lib.gz
                SEQ_@_SS_nldm_220123.lib SIMPLE_@_SS_nldm_211120.lib.gz} {
    lappend kit $platform/lib/NLDM/asap7sc7p5t_[string map [list @ $vt] $name]
  }
}
read_liberty {*}$kit {*}$::env(SYNTH_MACRO_LIBS)

# cells
# DFFHQx4 has no scan twin, and the flow swaps flip-flops for SDFH cells by hand.
# Negative-edge, set-reset and latch cells have no use here either.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef {*}$::env(SYNTH_MACRO_LEFS)
flow_source $platform/setRC.tcl

# registers stay as written, each storing its source's value, so that sign-off's
# register matching and the scan swap see the RTL's flip-flops
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -off

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -stages $out/stages

write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
