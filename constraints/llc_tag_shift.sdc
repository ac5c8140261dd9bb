source /opt/signoff/sdc.tcl

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the tag and state macros have typical views only, so their own delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# A path between two partitions gives 25% of the period to each partition and
# 50% to the top's wire, and a path between a partition and a register of the
# top gives 25% to the partition, so every registered tag port sees the
# outside take 75% of the period, counted from the mean clock arrival.
set outside [at_mean_arrival clk]
set budget [expr {0.75 * $period}]

# request path from the top's input register
set request [get_ports {rq_valid rq_addr[*] rq_op[*] rq_id[*] rq_data[*] rq_be[*]}]
set_input_delay {*}$outside -max $budget $request
set_input_delay {*}$outside -min 0 $request
set_output_delay {*}$outside -max $budget [get_ports rq_ready]
set_output_delay {*}$outside -min 0 [get_ports rq_ready]

# install path from the fill and writeback buffers, copy-on-touch from the reuse counter
set install [get_ports {inst_valid inst_addr[*] inst_fid[*] wb_avail cot_on}]
set_input_delay {*}$outside -max $budget $install
set_input_delay {*}$outside -min 0 $install
set_output_delay {*}$outside -max $budget [get_ports inst_ready]
set_output_delay {*}$outside -min 0 [get_ports inst_ready]

# queue data to the write bus
set queue [get_ports {qd_data[*] qd_be[*]}]
set_output_delay {*}$outside -max $budget $queue
set_output_delay {*}$outside -min 0 $queue

# command to the quadrants and the top
set command [get_ports {c_* q_* sweep_busy}]
set_output_delay {*}$outside -max $budget $command
set_output_delay {*}$outside -min 0 $command

# error injection registers of the top
set injection [get_ports {tinj_*}]
set_input_delay {*}$outside -max $budget $injection
set_input_delay {*}$outside -min 0 $injection

# reset from the top's reset tree
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains and their enable, which is timed here from its pin to every
# scan flip-flop, clock gate and macro enable
set_input_delay {*}$outside -max $budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
