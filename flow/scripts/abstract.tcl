set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The views are written from the functional constraints without port drivers
# or derates, which the level above applies itself. With a driver, every arc
# would carry the driver's delay a second time.
set ::env(TE_ABSTRACT) 1
switch $stage {
  6_final {
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT)/constraints/${design}_func.sdc
    read_spef $::env(RESULTS_DIR)/6_final.spef
  }
  5_1_grt {
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT)/constraints/${design}_func.sdc
    source $::env(PLATFORM_DIR)/fastroute.tcl
    global_route
    estimate_parasitics -global_routing
  }
  default {
    read_sdc $::env(PROJECT)/constraints/${design}_func.sdc
    estimate_parasitics -placement
  }
}

write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

# The tree's latency to the registers of each clock, which the top's trunk
# makes up for, is written beside the slow view once the tree is routed. It
# is the midpoint between the earliest and the latest register, since the
# top's skew limit spans both levels' registers.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
if {$corner eq "slow" && $stage ne "3_place"} {
  source $::env(PROJECT)/flow/scripts/clock_util.tcl
  source $::env(PROJECT)/flow/scripts/trace.tcl
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[trace::is_register $inst]} {
      set iterm [$inst findITerm CLK]
      dict lappend registers [trace::clock_port $iterm] $iterm
    }
  }
  set channel [open $::env(VIEW_DIR)/${design}_latency.txt w]
  foreach clock [lsort [dict keys $registers]] {
    puts $channel [format "%s %.1f" $clock [clock_midpoint [dict get $registers $clock]]]
  }
  close $channel
}
