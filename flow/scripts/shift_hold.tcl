# In shift mode every clock is scan_clk through the test clock muxes, and
# sign-off measures the ports against its mean arrival at the top's
# registers, which the flow's own constraints cannot show. Hold is therefore
# repaired here against the shift constraints that sign-off reads, after the
# functional repair.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The setup repair after global routing times function only, where these
# buffers are slack, and took some of them out again, which left three
# inputs 5.5 ps short at FF (run r12). They are kept. Kept on the hart
# chains' scan_out, they broke the port's functional budget (run r14), and
# the lockup latches there now leave those paths nothing to repair.
set kept 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "shift_hold: $kept buffers kept from later repair"
detailed_placement
check_placement -verbose
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
