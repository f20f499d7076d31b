# Shift-mode hold on paths from input ports, after the setup repair at
# global routing. That repair speeds up the AXI inputs for functional setup,
# and left the AXI response inputs at -4.3 ps of shift-mode hold at FF (run
# r18). Each such endpoint below the margin gets a delay cell at its data
# pin, where its functional setup slack allows, which leaves the port's other
# paths as they are. Function is measured in a session of its own, since one
# mode is loaded at a time.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT)/flow/te_top/hold_cells.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set step $::env(PORT_HOLD_STEP)
read_sdc $::env(RESULTS_DIR)/5_$step.sdc
estimate_parasitics -global_routing
set slack_file $::env(RESULTS_DIR)/5_1_func_slack.txt

if {$step eq "func"} {
  report_worst_slack -max
  write_slacks $slack_file [all_registers -data_pins] max
  exit
}

set setup [read_slacks $slack_file]
report_worst_slack -min
set placed [placement_status]
global_route -start_incremental
# Sets up the placer's grid, without which insert_buffer stops (SIGFPE).
# The placement is legal already, so nothing moves.
detailed_placement

# the paths are read before any edit, which invalidates them
set misses {}
foreach miss [port_hold_misses $::env(PORT_HOLD_MARGIN)] {
  lassign $miss pin start short
  lappend misses [list $pin $start [dict create {} $short]]
}
add_delay_cells $misses $setup $::env(PORT_HOLD_SETUP_GUARD)
set added [place_new_cells $placed]
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
puts "port_hold: $added delay cells"
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
