# clock tree
# The partitions stay on the tree as sinks with the insertion delay of their
# views (max_clock_tree_path), so that their pins are clocked that much ahead
# of the top's registers. The skew bound keeps the port registers within
# 30 ps of the mean arrival.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx12f_ASAP7_75t_L -max_skew 25 \
  -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL = flow/llc_bank/pre_cts.tcl
export POST_CTS_TCL = flow/llc_bank/post_cts.tcl

# repair behind the tree, in the hook, against port delays taken from it
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC = constraints/llc_bank_func.sdc
export HOLD_SLACK_MARGIN = 5
