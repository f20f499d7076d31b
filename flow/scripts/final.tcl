# The stock final report, less its pictures: at the top its worst-path
# picture stopped on a clock tree dummy load with no output net (GUI-0111)
# and never finished.
utl::set_metrics_stage "finish__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source_step_tcl PRE FINAL_REPORT

set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# parasitics, and the flow's own estimate of the static drop
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
dict for {net voltage} $::env(PWR_NETS_VOLTAGES) {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -error_file $::env(REPORTS_DIR)/$net.rpt
}
dict for {net voltage} $::env(GND_NETS_VOLTAGES) {
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net -error_file $::env(REPORTS_DIR)/$net.rpt
}
report_cell_usage
