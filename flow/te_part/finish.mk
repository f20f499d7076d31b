include $(PROJECT)/flow/te_part/config.mk

# clock tree
# Timing repair after the tree runs in POST_CTS_TCL, once the macros' clock
# pins are on the register tree, the skew schedule is in and the port budgets
# are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/clock_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/clock_post.tcl
export TREE_SDC = $(PROJECT)/constraints/te_part_flow.sdc
export SKEW_SCHEDULE = $(PROJECT)/constraints/te_part_skew.csv
# Most registers sit behind clock gates, each with a subtree of its own.
# Level balancing keeps those subtrees within about 40 ps of the free
# registers, and SLVT buffers keep the latency near 300 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Hold is repaired to 10 ps after the tree, which leaves room for the 4 to
# 6 ps that routing and the top's flat timing take.
export HOLD_SLACK_MARGIN = 10
