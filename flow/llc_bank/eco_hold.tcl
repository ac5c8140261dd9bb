source $::env(BANK_HOLD_REPAIR)
source flow/llc_bank/eco.tcl
