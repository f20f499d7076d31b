# Repairs on the routed top against parasitics extracted from its wires,
# since the estimates at global routing missed two partition outputs' nets
# at 400 ps of slew (run r22). The functional session writes the setup
# slacks that guard the edits, and the shift session makes the edits and
# routes them.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT)/flow/te_top/hold_cells.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
load_design 5_2_route.odb 5_$step.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_$step.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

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
# the port's functional setup slack is below the guard, the buffers on its
# stem become plain buffers, and the endpoints that still need hold get
# delay cells of their own. Taking them out merges nets, which the
# incremental global router refused on the routed top (GRT-0703). Both
# sessions make the same change, so that the functional slacks that guard
# the delay cells are read after it.
proc replace_stem_buffers {ports port_setup guard} {
  set block [ord::get_db_block]
  set stem_cell BUFx2_ASAP7_75t_L
  set stem_buffers {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $port_setup $name] || [dict get $port_setup $name] >= $guard} {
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
    puts [format "eco: %s %s on the stem of %s becomes %s, functional setup slack %.1f ps" \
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

set guard $::env(PORT_HOLD_SETUP_GUARD)
if {$step eq "func"} {
  report_worst_slack -max
  report_worst_slack -min
  set channel [open $::env(RESULTS_DIR)/5_4_port_slack.txt w]
  foreach port $data_inputs {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      puts $channel "[get_full_name $port] [sta::time_sta_ui [$path_end slack]]"
    }
  }
  close $channel
  replace_stem_buffers $data_inputs [read_slacks $::env(RESULTS_DIR)/5_4_port_slack.txt] $guard
  report_worst_slack -max
  write_slacks $::env(RESULTS_DIR)/5_4_func_slack.txt [all_registers -data_pins] max
  report_check_types -max_slew -max_capacitance -violators
  exit
}

set setup [read_slacks $::env(RESULTS_DIR)/5_4_func_slack.txt]
set port_setup [read_slacks $::env(RESULTS_DIR)/5_4_port_slack.txt]
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set placed [placement_status]
global_route -start_incremental
# Sets up the placer's grid, without which insert_buffer stops (SIGFPE).
# The placement is legal already, so nothing moves.
detailed_placement
# A replaced buffer may move, and its nets are routed again.
set stem_buffers [replace_stem_buffers $data_inputs $port_setup $guard]
set touched {}
foreach name $stem_buffers {
  dict unset placed $name
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

# slew
# repair_design leaves nets that a partition's output drives, which the
# partition's timing view drives with no slew, so a buffer is put midway
# between the partition's pin and its loads where the wire alone breaks the
# limit less the margin.
set slew_limit [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}]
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
    set sum_x 0
    set sum_y 0
    set count 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lassign [$load getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$worst > $slew_limit && $count} {
      lassign [$iterm getAvgXY] found x y
      lappend slew_nets [list [$net getName] $worst \
        [expr {($x + $sum_x / $count) / 2.0 / $dbu}] [expr {($y + $sum_y / $count) / 2.0 / $dbu}]]
    }
  }
}
foreach item $slew_nets {
  lassign $item name worst x y
  set buffer [insert_buffer -net [get_nets $name] -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net]
  puts [format "eco: %s at (%.1f, %.1f) on %s, %.1f ps of slew at its loads" [get_full_name $buffer] $x $y $name $worst]
}

# shift-mode hold from input ports
# Flat timing measures the inputs from the mean arrival over both levels'
# registers, and in shift mode that came 62.9 ps before the top's own at SS
# (runs r21 and r22). The top keeps that much more on every path from an
# input, at each corner.
set misses [dict create]
foreach scene {slow fast} margin [list $::env(SHIFT_INPUT_HOLD_MARGIN_SLOW) $::env(SHIFT_INPUT_HOLD_MARGIN_FAST)] {
  foreach miss [port_hold_misses $margin -scenes $scene] {
    lassign $miss pin start short
    dict set misses $pin start $start
    dict set misses $pin shorts $scene $short
  }
}
set edits {}
dict for {pin miss} $misses {
  lappend edits [list $pin [dict get $miss start] [dict get $miss shorts]]
}
add_delay_cells $edits $setup $guard
set added [place_new_cells $placed]
puts "eco: [llength $stem_buffers] stem buffers replaced, $added cells added or moved"

# new routes for every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ($name ni $touched && [dict exists $pins_before $name]
                             && [dict get $pins_before $name] eq [net_pins $net])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
