# In shift mode every clock is scan_clk through the test clock muxes, and
# sign-off measures the scan ports against its mean arrival at the top's
# registers. A hart chain's last flop is clocked through the hart clock's
# short path and reached scan_out 200 ps early (run r10), which the flow's
# own constraints cannot show. Hold is therefore repaired here against the
# shift constraints that sign-off reads, after the functional repair.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
