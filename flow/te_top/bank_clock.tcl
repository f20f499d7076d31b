# staging banks' clock branch
# The early offset gives the four staging banks a branch of their own from
# the root with one buffer halfway, which then drove all four clock pins and
# the wire across the central block: 107 fF against 92 fF, and 461 ps of
# slew at SS (run r16). Each bank now gets a buffer at its own pin.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT)/flow/scripts/clock_util.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [$inst findITerm clk]
  }
}
foreach pin $banks {
  set net [$pin getNet]
  set shared 0
  foreach other $banks {
    if {$other ne $pin && [$other getNet] eq $net} {
      incr shared
    }
  }
  if {$shared} {
    set buffer [buffer_loads BUFx12f_ASAP7_75t_SL [$net getName] [list $pin] [pins_centre [list $pin]]]
    puts "bank_clock: [[$pin getInst] getName] clocked through [$buffer getName]"
  }
}
global_connect
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
