set ::delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# slacks by pin name
proc write_slacks {path pins side} {
  set channel [open $path w]
  foreach pin $pins {
    puts $channel "[get_full_name $pin] [get_property $pin slack_$side]"
  }
  close $channel
}

proc read_slacks {path} {
  set slacks [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $slacks
}

# hold paths from input ports below a margin, worst path to each endpoint
proc port_hold_misses {margin args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    set start [get_full_name [lindex [[$path_end path] pins] end]]
    if {$start ni $clock_ports && [get_ports -quiet $start] ne ""} {
      lappend misses [list [get_full_name [$path_end pin]] $start [expr {$margin - [sta::time_sta_ui [$path_end slack]]}]]
    }
  }
  return $misses
}

# hold slack at a pin in one scene
proc hold_slack {pin scene} {
  set worst 1e30
  foreach path_end [find_timing_paths -to [get_pins $pin] -path_delay min -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [sta::time_sta_ui [$path_end slack]]
  }
  return $worst
}

# A delay cell at each short endpoint's data pin leaves the port's other
# paths as they are. Each miss names its endpoint, its start and how short
# it is in each scene. An endpoint whose functional setup slack is below the
# guard is only reported. Where the largest cell is not enough, a second
# and a third are chained ahead of it, while the delay added at SS leaves
# the guard of functional setup slack, since flat timing reads the inputs'
# functional setup about 41 ps worse than the top alone (run r22).
proc add_delay_cells {misses setup guard} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach miss $misses {
    lassign $miss pin start shorts
    set slack_setup [expr {[dict exists $setup $pin] ? [dict get $setup $pin] : 1e30}]
    if {$slack_setup < $guard} {
      puts [format "port_hold: %s from %s left short (%s), setup slack %.1f ps" $pin $start $shorts $slack_setup]
      continue
    }
    set budget [expr {$slack_setup - $guard}]
    set load [get_pins $pin]
    set before [dict create slow [hold_slack $pin slow]]
    dict for {scene short} $shorts {
      dict set before $scene [hold_slack $pin $scene]
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    set chain {}
    set first_gain ""
    set done 0
    while {!$done && [llength $chain] < 3} {
      set slow_gain [expr {[hold_slack $pin slow] - [dict get $before slow]}]
      if {[llength $chain] && $slow_gain + $first_gain > $budget} {
        break
      }
      set buffer [insert_buffer -load_pins $load -buffer_cell [lindex $::delay_cells 0] -buffer_name port_hold \
        -net_name port_hold_net -location $location]
      lappend chain $buffer
      if {$first_gain eq ""} {
        set first_gain [expr {[hold_slack $pin slow] - [dict get $before slow]}]
      }
      foreach cell [concat [lrange $::delay_cells 1 end] {{}}] {
        set done 1
        dict for {scene short} $shorts {
          if {[hold_slack $pin $scene] - [dict get $before $scene] < $short} {
            set done 0
          }
        }
        if {$done || $cell eq ""} {
          break
        }
        set previous [get_property $buffer ref_name]
        replace_cell $buffer $cell
        if {[hold_slack $pin slow] - [dict get $before slow] > $budget} {
          replace_cell $buffer $previous
          set done 1
          break
        }
      }
    }
    set names {}
    foreach buffer $chain {
      lappend names "[get_full_name $buffer] [get_property $buffer ref_name]"
    }
    set gained {}
    dict for {scene short} $shorts {
      lappend gained [format "%s %.1f ps short, %.1f ps gained" $scene $short \
        [expr {[hold_slack $pin $scene] - [dict get $before $scene]}]]
    }
    puts [format "port_hold: %s at %s from %s, %s, setup slack %.1f ps" [join $names {, }] \
      $pin $start [join $gained {, }] $slack_setup]
    incr added [llength $chain]
  }
  return $added
}

# Only the cells that are not in the placement dictionary move.
proc place_new_cells {placed} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $placed [$inst getName]]} {
      incr added
    } elseif {[$inst isPlaced]} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {$added} {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus [dict get $placed [$inst getName]]
    }
  }
  check_placement -verbose
  return $added
}

proc placement_status {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
  }
  return $placed
}
