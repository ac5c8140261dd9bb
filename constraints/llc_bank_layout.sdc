source constraints/llc_bank_func.sdc

# layout
# Function holds scan_en low, and shift times it with 8 ns inside the bank.
# The layout times it from its pin over the function period instead, so that
# the repairs buffer its tree and mend its hold like any other net.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
