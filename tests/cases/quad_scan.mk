export SCAN_CHAINS = 5
