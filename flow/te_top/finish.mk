include $(PROJECT)/flow/te_top/config.mk

# clock tree
# The partitions' clock pins and the staging banks' are taken off before the
# tree is built. The banks join the register tree, and the partitions get a
# trunk of their own, delayed by the latency of the partition's tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT)/flow/scripts/clock_pre.tcl
export POST_CTS_TCL = $(PROJECT)/flow/scripts/clock_post.tcl
export TRUNK_TCL = $(PROJECT)/flow/te_top/trunk.tcl
export PART_LATENCY_FILE = $(PART_VIEWS)/te_part_latency.txt
export TREE_SDC = $(PROJECT)/constraints/te_top_flow.sdc
export SKEW_SCHEDULE = $(PROJECT)/constraints/te_top_skew.csv
# Most registers sit behind clock gates, each with a subtree of its own.
# Level balancing keeps those subtrees within about 40 ps of the free
# registers, and SLVT buffers keep the latency near 300 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Extracted wires were slower than the global-route estimate and left 39
# pins up to 43% over the slew limit (run r10), so the repairs after the
# tree and after global routing keep 40% in hand.
export SLEW_MARGIN = 40
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/te_top/layer_rc.tcl
# Paths from input ports keep 25 ps of shift-mode hold at global routing,
# whose parasitics read the AXI response inputs 12.5 ps worse than the routed
# wires; flat timing reads them 11.3 ps worse than the top alone (run r18).
# Flat timing measures the ports from the mean over both levels' registers,
# and in shift mode the partitions' hart registers come early: with 10 ps
# kept here, scan_in[16] to a staging-buffer slot read -2.9 ps at SS in flat
# timing (preview run r21).
export PORT_HOLD_MARGIN = 25
export PORT_HOLD_SETUP_GUARD = 60
# Stem hold buffers become plain buffers on inputs with less functional setup
# slack than this at global routing: axi_wready read 9.3 ps, the next input
# 18.6 ps (run r24).
export PORT_STEM_SETUP_LIMIT = 15
# In shift mode flat timing put the inputs' reference 62.9 ps before the top's
# own at SS (run r22). Global routing read scan_in[16] to its slot at
# +82.4 ps (run r21, trial 4), and sign-off +60.6 ps on the routed wires (run
# r22), so the paths from inputs keep 100 ps at SS.
export PORT_HOLD_MARGIN_SS = 100
# Global routing read that path above 100 ps, 40 ps or more better than
# sign-off (run r24), so the scan inputs keep 150 ps at SS. Their paths
# have 6.6 ns of shift-mode setup slack.
export PORT_HOLD_MARGIN_SCAN_SS = 150

# views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PART_VIEWS)/te_part_typical.lib
