# clock tree
# SLVT buffers build the tree with about 265 ps of latency at the slow
# corner, against 335 ps in LVT. The 5% derates on that latency come off
# every port path, setup and hold alike. The tree is bounded to 25 ps of
# skew, so that the port registers stay within 30 ps of the mean arrival.
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_SL -root_buf BUFx12f_ASAP7_75t_SL -max_skew 25 \
  -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL = flow/llc_tag/pre_cts.tcl
export POST_CTS_TCL = flow/llc_tag/post_cts.tcl

# repair behind the tree, in the hook, against port delays taken from it
export SKIP_CTS_REPAIR_TIMING = 1
export TAG_SDC = constraints/llc_tag_layout.sdc
# 5 ps of hold in hand, which flat timing at the top takes back
export HOLD_SLACK_MARGIN = 5
