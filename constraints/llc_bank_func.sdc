source /opt/signoff/sdc.tcl

# clocks
# axi_clk is clk divided by two outside the bank with rising edges aligned, so
# the two are timed together and every crossing path has one clk period.
set period 909
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period [expr {2 * $period}] [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# function mode
# scan_mode only switches the internal resets to the reset pins for test, and
# is held low in function.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low throughout function: it only selects the scan inputs, opens
# the clock gates and holds the macro enables for shift, which the shift mode
# times. Its paths into every SE pin and partition would otherwise be timed as
# single-cycle paths that never occur.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the near way and buffer macros have typical views only, so their own delays carry 10%
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# request and response, south
set request [get_ports {req_valid req_addr[*] req_op[*] req_id[*] req_data[*] req_be[*]}]
set_input_delay {*}$core -max 365 $request
set_input_delay {*}$core -min 0 $request
set response [get_ports {req_ready rsp_*}]
set_output_delay {*}$core -max 365 $response
set_output_delay {*}$core -min 0 $response

# memory read, fill and writeback, north
set memory_in [get_ports {mrd_ready fill_valid fill_id[*] fill_last fill_data[*] fill_poison[*] wb_ready}]
set_input_delay {*}$core -max 455 $memory_in
set_input_delay {*}$core -min 0 $memory_in
set memory_out [get_ports {mrd_valid mrd_addr[*] mrd_id[*] fill_ready wb_valid wb_addr[*] wb_last wb_data[*] wb_poison[*]}]
set_output_delay {*}$core -max 455 $memory_out
set_output_delay {*}$core -min 0 $memory_out

# AXI4-Lite, west
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_input_delay {*}$axi -max 820 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$axi -max 820 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# scan, west; chain 47 runs on axi_clk
set scan_in_core {scan_en}
set scan_out_core {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend scan_in_core "scan_in\[$chain\]"
  lappend scan_out_core "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 365 [get_ports $scan_in_core]
set_input_delay {*}$core -min 0 [get_ports $scan_in_core]
set_output_delay {*}$core -max 365 [get_ports $scan_out_core]
set_output_delay {*}$core -min 0 [get_ports $scan_out_core]
set_input_delay {*}$axi -max 365 [get_ports {scan_in[47]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$axi -max 365 [get_ports {scan_out[47]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[47]}]
# With scan_en held low no scan input reaches a register's next state, which
# the equivalence checks of every level prove with scan_en at 0, so their setup
# is timed in shift mode only. Their hold stays checked here.
set_false_path -setup -from [get_ports {scan_in[*]}]

# resets
# rst_n and axi_rst_n are asynchronous and reach only the first stage of their
# synchronizers in function, so they carry a bound of one period of that
# synchronizer's clock and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay [expr {2 * $period}] -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
