# Shift-mode hold on paths from input ports, after the setup repair at
# global routing. That repair speeds up the AXI inputs for functional setup,
# and left the AXI response inputs at -4.3 ps of shift-mode hold at FF (run
# r18). Each such endpoint below the margin gets a delay cell at its data
# pin, where its functional setup slack allows, which leaves the port's other
# paths as they are. Function is measured in a session of its own, since one
# mode is loaded at a time. The same step buffers the long nets that macros
# drive, which repair leaves alone.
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
set block [ord::get_db_block]
set guard $::env(PORT_HOLD_SETUP_GUARD)

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# hold buffers on a port's stem
# The shift-mode repair after the tree puts hold buffers where a port's
# paths part, and on axi_wready an HB4xp67 (110 ps at SS) then set the top's
# functional setup and failed it by 1.7 ps in flat timing (run r22). Where
# the port's functional setup slack is below the stem limit, the buffers on
# its stem become plain buffers, and the endpoints that still need hold get
# delay cells of their own. The limit takes axi_wready alone: replacing the
# six other inputs' stem buffers left the AXI response registers both short
# of hold at FF and failing flat functional setup (run r24). Taking them out merges nets, which the
# incremental global router refused (GRT-0703). The functional session
# makes the change, so that the slacks that guard the delay cells are read
# after it.
proc replace_stem_buffers {ports port_setup limit} {
  set block [ord::get_db_block]
  set stem_cell BUFx2_ASAP7_75t_L
  set stem_buffers {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $port_setup $name] || [dict get $port_setup $name] >= $limit} {
      continue
    }
    set net [[$block findBTerm $name] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      if {![$inst isDoNotTouch] || ![string match {hold*} [$inst getName]]
        || ![string match {HB*} [[$inst getMaster] getName]]} {
        break
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        break
      }
      lappend stem_buffers [list $name $inst]
      set net [$output getNet]
    }
  }
  foreach stem $stem_buffers {
    lassign $stem port inst
    puts [format "port_hold: %s %s on the stem of %s becomes %s, functional setup slack %.1f ps" \
      [$inst getName] [[$inst getMaster] getName] $port $stem_cell [dict get $port_setup $port]]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] $stem_cell
    $inst setDoNotTouch 1
  }
  set names {}
  foreach stem $stem_buffers {
    lappend names [[lindex $stem 1] getName]
  }
  return $names
}

if {$step eq "func"} {
  report_worst_slack -max
  set channel [open $::env(RESULTS_DIR)/5_1_port_slack.txt w]
  foreach port $data_inputs {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      puts $channel "[get_full_name $port] [sta::time_sta_ui [$path_end slack]]"
    }
  }
  close $channel

  # A replaced buffer may move. Timing is read again only after the global
  # route, since the parasitics of the edited nets are stale until then
  # (EST-0104).
  set placed [placement_status]
  global_route -start_incremental
  detailed_placement
  foreach name [replace_stem_buffers $data_inputs [read_slacks $::env(RESULTS_DIR)/5_1_port_slack.txt] \
                  $::env(PORT_STEM_SETUP_LIMIT)] {
    dict unset placed $name
  }
  place_new_cells $placed
  global_route -end_incremental
  global_connect
  estimate_parasitics -global_routing
  report_worst_slack -max
  write_slacks $::env(RESULTS_DIR)/5_1_func_slack.txt [all_registers -data_pins] max
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
  exit
}

set setup [read_slacks $::env(RESULTS_DIR)/5_1_func_slack.txt]
report_worst_slack -min
set placed [placement_status]
global_route -start_incremental
# Sets up the placer's grid, without which insert_buffer stops (SIGFPE).
# The placement is legal already, so nothing moves.
detailed_placement

# slew
# Seven of the partition's outputs are tied low inside it, and its timing
# view gives them no arc, so repair_design leaves their nets alone. Two of
# them crossed half the top with 400 ps of slew at the funnel (run r22). A
# net that a macro drives gets a buffer midway between the macro's pin and
# its loads where the wire alone breaks the limit less the repair's margin.
set slew_limit [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
set dbu [$block getDbUnitsPerMicron]
set slew_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set worst 0
    set pins {}
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      lappend pins $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$worst > $slew_limit && $count} {
      lassign [$iterm getAvgXY] found x y
      lappend slew_nets [list [$net getName] $pins $worst \
        [expr {($x + $sum_x / $count) / 2.0 / $dbu}] [expr {($y + $sum_y / $count) / 2.0 / $dbu}]]
    }
  }
}
foreach item $slew_nets {
  lassign $item name pins worst x y
  set buffer [insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name macro_slew -net_name macro_slew_net]
  puts [format "port_hold: %s at (%.1f, %.1f) on %s, %.1f ps of slew at its loads" [get_full_name $buffer] $x $y $name $worst]
}

# shift-mode hold from input ports
# Flat timing measures the inputs from the mean arrival over both levels'
# registers, and in shift mode that came 62.9 ps before the top's own at SS
# and about 8 ps before at FF (run r22), and global routing's parasitics
# read these paths better at SS than sign-off reads the routed wires. The
# paths are read before any edit, which invalidates them.
set misses [dict create]
foreach scene {slow fast} margin [list $::env(PORT_HOLD_MARGIN_SS) $::env(PORT_HOLD_MARGIN)] {
  foreach miss [port_hold_misses $margin -scenes $scene] {
    lassign $miss pin start short
    dict set misses $pin start $start
    dict set misses $pin shorts $scene $short
  }
}
# Global routing read scan_in[16] to its chain head above 100 ps at SS,
# where sign-off read the routed wires at +60.6 ps, so the scan inputs keep
# more.
foreach miss [port_hold_misses $::env(PORT_HOLD_MARGIN_SCAN_SS) -from [get_ports scan_in*] -scenes slow] {
  lassign $miss pin start short
  if {![dict exists $misses $pin shorts slow] || [dict get $misses $pin shorts slow] < $short} {
    dict set misses $pin start $start
    dict set misses $pin shorts slow $short
  }
}
set edits {}
dict for {pin miss} $misses {
  lappend edits [list $pin [dict get $miss start] [dict get $miss shorts]]
}
add_delay_cells $edits $setup $guard
set added [place_new_cells $placed]
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
puts "port_hold: $added cells added or moved"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
