create_clock -name clk -period 300 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
