source /opt/signoff/sdc.tcl

# clock
set period 909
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
# top gives 25% to the partition, so every registered quadrant port first saw
# the outside take 75% of the period (682 ps), counted from the mean clock
# arrival. The bus budgets below are the one rebudget from flat timing of the
# routed bank (run f1): a bus whose outside used less than 682 ps keeps that
# delay plus 75% of the path's slack. A bus whose outside needs more keeps
# 682 ps, because every port is registered at the pins and the quadrant has
# only the register, its buffers and the hold buffers to give (at 745 ps on
# the write data, run q35 missed hold by 33 ps), so the top closes its share.
set outside [at_mean_arrival clk]
set budget [expr {0.75 * $period}]

# The hold side of the command and write-bus inputs counts 20 ps of outside
# delay, where it first counted none. Every one of them comes from a register
# of the tag partition or the top, and in flat timing (run f1, FF) each met
# hold by 71 ps or more while the quadrant alone had 1 ps. With none, the
# registers at the pins needed more hold buffers than their setup slack
# carries (run q38, -8.7 ps after the ECO).
set hold_outside 20

# command from the tag partition
foreach {ports delay} {cmd_rd 654 cmd_wr 638 cmd_merge 641 cmd_set[*] 668 cmd_rd_way[*] 673 cmd_wr_way[*] 643} {
  set_input_delay {*}$outside -max $delay [get_ports $ports]
  set_input_delay {*}$outside -min $hold_outside [get_ports $ports]
}

# write bus from the top
foreach {ports delay} {wr_data[*] 682 wr_be[*] 682 wr_poison[*] 682 wr_inj 663 wr_inj_word[*] 663
    wr_inj_bit0[*] 666 wr_inj_bit1[*] 682 wr_inj_double 662} {
  set_input_delay {*}$outside -max $delay [get_ports $ports]
  set_input_delay {*}$outside -min $hold_outside [get_ports $ports]
}

# read bus to the top
foreach {ports delay} {rd_valid 667 rd_code[*] 643 rd_ce[*] 667 rd_ue[*] 671} {
  set_output_delay {*}$outside -max $delay [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# reset from the top's reset tree
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# scan_en comes from a bank port, not a register: the bank's port budget (365 ps)
# and about 90 ps of top wire leave half the period to the quadrant's enable tree.
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# scan_en is low throughout function, as in the bank's function constraints. It
# only selects SI, opens the clock gates and holds the macro enables for shift,
# which the shift constraints time, so its single-cycle paths into the clock
# gates never occur in function.
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
