source /opt/signoff/sdc.tcl

# clock
set period 909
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
# top gives 25% to the partition, so every registered tag port first saw the
# outside take 75% of the period (682 ps), counted from the mean clock arrival.
# The bus budgets below are the one rebudget from flat timing of the routed
# bank (run f1): a bus whose outside used less than 682 ps keeps that delay
# plus 75% of the path's slack. A bus whose outside needs more keeps 682 ps,
# because every port is registered at the pins and the partition has only
# the register and its buffers to give, so the top closes its share.
set outside [at_mean_arrival clk]
set budget [expr {0.75 * $period}]

# request path from the top's input register
foreach {ports delay} {rq_valid 669 rq_addr[*] 655 rq_op[*] 646 rq_id[*] 627 rq_data[*] 628 rq_be[*] 652} {
  set_input_delay {*}$outside -max $delay [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}
set_output_delay {*}$outside -max $budget [get_ports rq_ready]
set_output_delay {*}$outside -min 0 [get_ports rq_ready]

# install path from the fill and writeback buffers, copy-on-touch from the reuse counter
foreach {ports delay} {inst_valid 616 inst_addr[*] 617 inst_fid[*] 593 wb_avail 594 cot_on 649} {
  set_input_delay {*}$outside -max $delay [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}
set_output_delay {*}$outside -max $budget [get_ports inst_ready]
set_output_delay {*}$outside -min 0 [get_ports inst_ready]

# queue data to the write bus
foreach {ports delay} {qd_data[*] 682 qd_be[*] 657} {
  set_output_delay {*}$outside -max $delay [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# command to the quadrants and the top
foreach {ports delay} {c_valid 682 c_set[*] 682 q_rd[*] 682 q_rd_way[*] 682 q_wr[*] 638 q_wr_way[*] 672 q_merge 682
    c_near_rd 658 c_near_wr 682 c_near_src 653 c_near_merge 653 c_wsrc[*] 644 c_rsp 635 c_rsp_id[*] 675
    c_rsp_src[*] 654 c_wb 654 c_wb_src 682 c_wb_addr[*] 648 c_fill 659 c_fill_drop 622 c_fill_id[*] 611 c_miss 633
    c_miss_addr[*] 649 c_count 677 c_count_near 681 c_ev[*] 656 c_tag_err[*] 662 c_err_way[*] 627 sweep_busy 682} {
  set_output_delay {*}$outside -max $delay [get_ports $ports]
  set_output_delay {*}$outside -min 0 [get_ports $ports]
}

# error injection registers of the top
foreach {ports delay} {tinj_en 649 tinj_set[*] 645 tinj_way[*] 657 tinj_bit0[*] 649 tinj_bit1[*] 660 tinj_double 631} {
  set_input_delay {*}$outside -max $delay [get_ports $ports]
  set_input_delay {*}$outside -min 0 [get_ports $ports]
}

# reset from the top's reset tree
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
# scan_en comes from a bank port, not a register: the bank's port budget (365 ps)
# and about 90 ps of top wire leave half the period to the tag's enable tree.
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
