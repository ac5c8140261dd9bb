name,figure,value
llc_bank,bench_cycles,6766
llc_bank,bench_hit_latency_max,11
llc_bank,bench_line_gbps,70.41
llc_bank,cell_area_um2,12956.5
llc_bank,core_area_um2,302958
llc_bank,die_area_um2,302958
llc_bank,excepted_endpoints,66
llc_bank,exceptions,8
llc_bank,hold_slack_ns,0.00435
llc_bank,max_delays_ns,2.727
llc_bank,period_ns,0.909
llc_bank,power_mw,634.687
llc_bank,setup_slack_ns,0.006764
llc_bank,synth_cells,48762
llc_bank,timed_endpoints,85397
llc_bank,wire_length_um,2.39872e+06
llc_bank_eco,bench_cycles,6766
llc_bank_eco,bench_hit_latency_max,11
llc_bank_eco,bench_line_gbps,70.41
llc_bank_eco,cell_area_um2,12488
llc_bank_eco,core_area_um2,302958
llc_bank_eco,die_area_um2,302958
llc_bank_eco,excepted_endpoints,66
llc_bank_eco,exceptions,8
llc_bank_eco,hold_slack_ns,0.001843
llc_bank_eco,max_delays_ns,2.727
llc_bank_eco,period_ns,0.909
llc_bank_eco,power_mw,634.154
llc_bank_eco,setup_slack_ns,0.018314
llc_bank_eco,synth_cells,48667
llc_bank_eco,timed_endpoints,85397
llc_bank_eco,wire_length_um,2.37028e+06
llc_quad,bench_cycles,6766
llc_quad,bench_hit_latency_max,11
llc_quad,bench_line_gbps,70.41
llc_quad,cell_area_um2,2989.57
llc_quad,core_area_um2,51836.7
llc_quad,die_area_um2,51836.7
llc_quad,excepted_endpoints,0
llc_quad,exceptions,1
llc_quad,hold_slack_ns,3e-06
llc_quad,period_ns,0.909
llc_quad,power_mw,129.101
llc_quad,setup_slack_ns,0.008931
llc_quad,synth_cells,11580
llc_quad,timed_endpoints,20872
llc_quad,wire_length_um,513292
llc_quad_eco,bench_cycles,6766
llc_quad_eco,bench_hit_latency_max,11
llc_quad_eco,bench_line_gbps,70.41
llc_quad_eco,cell_area_um2,2825.85
llc_quad_eco,core_area_um2,51836.7
llc_quad_eco,die_area_um2,51836.7
llc_quad_eco,excepted_endpoints,0
llc_quad_eco,exceptions,1
llc_quad_eco,hold_slack_ns,0.002983
llc_quad_eco,period_ns,0.909
llc_quad_eco,power_mw,129.129
llc_quad_eco,setup_slack_ns,0.003217
llc_quad_eco,synth_cells,10250
llc_quad_eco,timed_endpoints,18288
llc_quad_eco,wire_length_um,546262
llc_tag,bench_cycles,6766
llc_tag,bench_hit_latency_max,11
llc_tag,bench_line_gbps,70.41
llc_tag,cell_area_um2,11506.4
llc_tag,core_area_um2,23008.6
llc_tag,die_area_um2,31988.3
llc_tag,excepted_endpoints,0
llc_tag,exceptions,1
llc_tag,hold_slack_ns,0.005027
llc_tag,period_ns,0.909
llc_tag,power_mw,57.2088
llc_tag,setup_slack_ns,0.001958
llc_tag,synth_cells,46158
llc_tag,timed_endpoints,96952
llc_tag,wire_length_um,601214
