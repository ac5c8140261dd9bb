source /opt/signoff/sdc.tcl

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the array macros have typical views only, so their own delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The array macros' tables end at 227 ps of input slew, and their address and
# enable nets cross the whole quadrant. Liberty's limits hold at the drivers
# alone, and the repair left those nets unbuffered without this one.
set_max_transition 200 [current_design]

# A path between two partitions gives 25% of the period to each partition and
# 50% to the top's wire, and a path between a partition and a register of the
# top gives 25% to the partition, so every registered quadrant port sees the
# outside take 75% of the period, counted from the mean clock arrival.
set outside [at_mean_arrival clk]
set budget [expr {0.75 * $period}]

# The hold side of the command and write-bus inputs counts 20 ps of outside
# delay, as in function mode: each comes from a register of the tag partition
# or the top (flat timing run f1).
set hold_outside 20

# command from the tag partition
set command [get_ports {cmd_rd cmd_wr cmd_merge cmd_set[*] cmd_rd_way[*] cmd_wr_way[*]}]
set_input_delay {*}$outside -max $budget $command
set_input_delay {*}$outside -min $hold_outside $command

# write bus from the top
set write [get_ports {wr_data[*] wr_be[*] wr_poison[*] wr_inj wr_inj_word[*] wr_inj_bit0[*] wr_inj_bit1[*] wr_inj_double}]
set_input_delay {*}$outside -max $budget $write
set_input_delay {*}$outside -min $hold_outside $write

# read bus to the top
set read [get_ports {rd_valid rd_code[*] rd_ce[*] rd_ue[*]}]
set_output_delay {*}$outside -max $budget $read
set_output_delay {*}$outside -min 0 $read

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
