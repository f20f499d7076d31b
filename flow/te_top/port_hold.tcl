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
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set step $::env(PORT_HOLD_STEP)
read_sdc $::env(RESULTS_DIR)/5_$step.sdc
estimate_parasitics -global_routing
set slack_file $::env(RESULTS_DIR)/5_1_func_slack.txt

if {$step eq "func"} {
  report_worst_slack -max
  set channel [open $slack_file w]
  foreach pin [all_registers -data_pins] {
    puts $channel "[get_full_name $pin] [get_property $pin slack_max]"
  }
  close $channel
  exit
}

set setup {}
set channel [open $slack_file]
while {[gets $channel line] >= 0} {
  dict set setup [lindex $line 0] [lindex $line 1]
}
close $channel
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

report_worst_slack -min
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
# Sets up the placer's grid, without which insert_buffer stops (SIGFPE).
# The placement is legal already, so nothing moves.
detailed_placement

set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set margin $::env(PORT_HOLD_MARGIN)
# the paths are read before any edit, which invalidates them
set misses {}
foreach path_end [find_timing_paths -path_delay min -sort_by_slack -slack_max $margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_full_name [lindex [[$path_end path] pins] end]]
  if {$start ni $clock_ports && [get_ports -quiet $start] ne ""} {
    lappend misses [list [get_full_name [$path_end pin]] $start [expr {$margin - [sta::time_sta_ui [$path_end slack]]}]]
  }
}

foreach miss $misses {
  lassign $miss pin start short
  set slack_setup [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e30}]
  if {$slack_setup < $::env(PORT_HOLD_SETUP_GUARD)} {
    puts [format "port_hold: %s from %s left %.1f ps short, setup slack %.1f ps" $pin $start $short $slack_setup]
    continue
  }
  set load [get_pins $pin]
  set before [get_property $load slack_min]
  set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
  set buffer [insert_buffer -load_pins $load -buffer_cell [lindex $delay_cells 0] -buffer_name port_hold \
    -net_name port_hold_net -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]]
  foreach cell [lrange $delay_cells 1 end] {
    if {[get_property $load slack_min] - $before >= $short} {
      break
    }
    replace_cell $buffer $cell
  }
  puts [format "port_hold: %s %s at %s from %s, %.1f ps short, %.1f ps gained" [get_full_name $buffer] \
    [get_property $buffer ref_name] $pin $start $short [expr {[get_property $load slack_min] - $before}]]
}

# only the new cells move
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    lappend added [$inst getName]
  } elseif {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
if {[llength $added]} {
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus [dict get $placed [$inst getName]]
  }
}
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
puts "port_hold: [llength $added] delay cells"
report_worst_slack -min
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
