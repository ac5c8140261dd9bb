source constraints/llc_quad_func.sdc

# layout
# Function holds scan_en low, and shift times it with 2.5 ns inside the
# partition. The layout times it from its pin over the function period
# instead, so that the repairs buffer its tree and mend its hold like any
# other net.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
