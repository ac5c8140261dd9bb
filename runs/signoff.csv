name,figure,value
llc_quad,bench_cycles,6766
llc_quad,bench_hit_latency_max,11
llc_quad,bench_line_gbps,70.41
llc_quad,cell_area_um2,3028.3
llc_quad,core_area_um2,51836.7
llc_quad,die_area_um2,51836.7
llc_quad,excepted_endpoints,0
llc_quad,exceptions,2
llc_quad,hold_slack_ns,0.001983
llc_quad,period_ns,0.909
llc_quad,power_mw,129.073
llc_quad,setup_slack_ns,0.005064
llc_quad,synth_cells,11580
llc_quad,timed_endpoints,17878
llc_quad,wire_length_um,518196
