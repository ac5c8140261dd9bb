source flow/llc_bank/pre_grt.tcl
source $::env(BANK_HOLD_REPAIR)
