source /opt/signoff/sdc.tcl

# clocks
# Both clocks run at 100 MHz in shift, rising edges aligned.
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name axi_clk -period $period [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# shift mode
# scan_mode is held high through a whole test, so the internal resets follow
# the reset pins. scan_en is timed from its pin like any other input, to every
# scan flip-flop, clock gate and macro enable of the bank.
set_case_analysis 1 [get_ports scan_mode]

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

# Every port takes 2.0 ns outside the bank, counted from the mean clock arrival.
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set budget 2000

# core domain: request, response, memory ports, core reset, scan enable and chains 0 to 46
set core_in [get_ports {req_valid req_addr[*] req_op[*] req_id[*] req_data[*] req_be[*] mrd_ready fill_valid fill_id[*]
                        fill_last fill_data[*] fill_poison[*] wb_ready rst_n scan_en}]
set core_out [get_ports {req_ready rsp_* mrd_valid mrd_addr[*] mrd_id[*] fill_ready wb_valid wb_addr[*] wb_last wb_data[*] wb_poison[*]}]
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI domain: AXI4-Lite, its reset and chain 47
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready
                       axi_rst_n scan_in[47]}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] scan_out[47]}]
set_input_delay {*}$axi -max $budget $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max $budget $axi_out
set_output_delay {*}$axi -min 0 $axi_out
