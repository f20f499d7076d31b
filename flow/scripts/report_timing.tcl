# Placed timing of one mode at both corners, with the committed constraints
# and placement parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(REPORT_MODE)
read_sdc $::env(PROJECT)/constraints/$::env(DESIGN_NAME)_$mode.sdc
estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "timing %s %s %s wns %.1f tns %.1f" $mode $corner $check $wns $tns]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 40 -format summary -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

# cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set macro_area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%, LVT %.1f%% RVT %.1f%% SLVT %.1f%%" \
  $cells $area $macro_area [expr {100 * ($area + $macro_area) / $core_area}] \
  [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
