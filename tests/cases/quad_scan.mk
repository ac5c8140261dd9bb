export SCAN_CHAINS = 3
