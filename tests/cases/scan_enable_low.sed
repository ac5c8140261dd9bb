# the first flip-flop of chain 1 loses its scan enable, so the chain traces but does not shift
/\.SE(/{
N
s/\.SE([^)]*),\(\n *\.SI(scan_in\[1\]))\)/.SE(1'b0),\1/
}
