# chain 1 cut at its first flip-flop
s/\.SI(scan_in\[1\])/.SI(1'b0)/
