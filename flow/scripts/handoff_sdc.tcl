set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set step $::env(HANDOFF_STEP)
if {$level ni {te_part te_top} || $mode ni {func shift} || $corner ni {SS TT FF} || $step ni {write check}} {
  error "no hand-off session for $level $mode $corner, step $step"
}
if {[info exists ::env(TE_ABSTRACT)]} {
  error "TE_ABSTRACT is set, and the constraints would leave out their drivers and derates"
}
set label $::env(HANDOFF_RUN)
if {$label eq ""} {
  error "HANDOFF_RUN names no run"
}
set role [dict get {SS slow TT typical FF fast} $corner]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [pwd]
set handoff_sdc [file normalize $::env(HANDOFF_SDC)]
set work [file normalize $::env(HANDOFF_WORK)]
set stem [file rootname [file tail $handoff_sdc]]
set table $work/$stem.slacks
file mkdir $work/liberty [file dirname $handoff_sdc]
puts "hand-off $step: $level $mode $corner"

# liberty
set libraries $::env(HANDOFF_LIBS)
foreach library [lsearch -all -inline -glob $libraries */asap7sc7p5t_*] {
  if {![string match *_${corner}_* [file tail $library]]} {
    error "$library is not of corner $corner"
  }
}
if {$level eq "te_top" && [lsearch -glob $libraries */te_part_$role.lib] < 0} {
  error "no te_part_$role.lib among HANDOFF_LIBS"
}
# The timing group from an output port (1212) is the kit's own and harmless.
suppress_message STA 1212
source [file join [file dirname [info script]] .. .. scripts liberty.tcl]
read_liberty_files $libraries $work

# layout
# The database is read rather than the netlist because the mean arrival
# leaves out the block masters that it knows, as at sign-off.
read_db $::env(HANDOFF_DB)

# parasitics
# The extractor writes a bar as divider when a flat layout has slashes in its
# names, and the reader has to be told.
proc read_parasitics {} {
  set path $::env(HANDOFF_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  read_spef $path
  sta::set_path_divider /
}
read_parasitics

# constraints
# A latency on a pin is a target for the tree builder, and sign-off drops it
# because the clock would turn ideal from that pin on.
rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    real_clock_latency_cmd $clock $pin {*}$args
  }
}
# 'get_ports *' holds the supply ports too, and a load on one crashes the timer.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::real_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      real_%s $port {*}$args
    }
  } $command]
}

if {$step eq "write"} {
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) $role
  set ::env(SIGNOFF_MODE) $mode
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  cd $root
  source constraints/${level}_$mode.sdc
  cd $here
} else {
  read_sdc $handoff_sdc
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The timer keeps the reduced nets of any arrival asked for while the
# constraints were read, so the parasitics are read once more.
read_parasitics

# port slacks
# Each port's worst setup and hold slack in every path group, keyed by port,
# check and group. Clock ports start no data path and are left out.
proc port_slacks {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set slacks {}
  foreach {option ports} [list -from [all_inputs] -to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $sources} {
        continue
      }
      dict set slacks $name {}
      foreach {check side} {setup max hold min} {
        foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set clock [$end target_clk]
          set group "[expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}] [$end check_role]"
          set slack [get_property $end slack]
          if {![dict exists $slacks $name $check $group] || $slack < [dict get $slacks $name $check $group]} {
            dict set slacks $name $check $group $slack
          }
        }
      }
    }
  }
  foreach {check side} {setup max hold min} {
    dict set slacks design $check all [worst_slack -$side]
  }
  return $slacks
}

if {$step eq "write"} {
  set stream [open $table w]
  dict for {name checks} [port_slacks] {
    puts $stream [list $name $checks]
  }
  close $stream

  # clock arrival at a reference pin
  # The timer takes the late arrival at a reference pin for setup and the
  # early one for hold, for output delays as well as input delays, and with
  # no pessimism removal against the other clock path.
  proc clock_arrival {pin clock side} {
    set edge [sta::time_sta_ui [[sta::find_clock $clock] time rise]]
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        lappend found [expr {[sta::time_sta_ui [$path arrival]] - $edge}]
      }
    }
    $paths finish
    if {![llength $found]} {
      error "$clock reaches [get_full_name $pin] with no propagated rising edge"
    }
    return [tcl::mathfunc::$side {*}$found]
  }

  # The bad case of the hand-off check turns the addition off.
  set add_latency [expr {![info exists ::env(HANDOFF_ADD_LATENCY)] || $::env(HANDOFF_ADD_LATENCY) ne "0"}]

  set written $work/${stem}_written.sdc
  write_sdc -no_timestamp $written
  set stream [open $written]
  set lines [split [read $stream] \n]
  close $stream

  set body {}
  set latencies {}
  set replaced 0
  foreach line $lines {
    if {[string match {#*} $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins (\{[^\}]*\}|\S+)\] (.*)$} \
      $line -> direction value options pin_word targets]} {
      if {[string match *-reference_pin* $line]} {
        error "a reference pin in a line that is not read: $line"
      }
      lappend body $line
      continue
    }
    if {[string match *-clock_fall* $options]} {
      error "a reference pin on a falling clock edge is not handled: $line"
    }
    if {![regexp {\-clock \[get_clocks \{?([^\}\]]+)\}?\]} $options -> clock]} {
      error "a reference pin without a clock: $line"
    }
    set pin [get_pins [lindex $pin_word 0]]
    set sides [regexp -all -inline -- {-min\M|-max\M} $options]
    if {![llength $sides]} {
      set sides {-max -min}
    }
    foreach side $sides {
      set side [string range $side 1 end]
      # inputs launch later by the arrival, outputs are required later
      set sign [expr {$direction eq "input" ? 1 : -1}]
      set latency [clock_arrival $pin $clock $side]
      dict set latencies $clock [get_full_name $pin] $side $latency
      set delay [expr {$add_latency ? $value + $sign * $latency : $value}]
      set words [string map {"-min " "" "-max " ""} "$options "]
      lappend body [format "set_%s_delay %.4f %s-%s %s" $direction $delay $words $side $targets]
      incr replaced
    }
  }

  # header
  set notes {}
  dict for {clock pins} $latencies {
    dict for {pin sides} $pins {
      set words {}
      foreach {side kind} {max late min early} {
        if {[dict exists $sides $side]} {
          lappend words [format "%.1f ps %s" [dict get $sides $side] $kind]
        }
      }
      lappend notes "$clock [join $words {, }] at $pin"
    }
  }
  set head "# $level $mode $corner, run $label, clock latency on the routed tree: [join $notes {; }]"
  if {!$add_latency} {
    set head "# $level $mode $corner, run $label, port budgets without the clock latency"
  }
  set stream [open $handoff_sdc w]
  puts $stream $head
  puts $stream [join $body \n]
  close $stream
  file delete $written
  puts "wrote $handoff_sdc: $replaced delays taken off their reference pins"
  puts "first line $head"
  exit 0
}

# comparison with the original constraints
source [file join $root scripts verdict.tcl]

set stream [open $handoff_sdc]
set text [read $stream]
close $stream
verdict [expr {![regexp -line {^\s*source\M} $text]}] "the hand-off constraints source no file"
verdict [expr {![string match *reference_pin* $text]}] "the hand-off constraints name no reference pin"
verdict [expr {![namespace exists ::clock_arrival]}] "the signoff arrival helper is not loaded"
verdict [string match "# $level $mode $corner, run *" $text] "the first line names the level, mode, corner and run"

set original {}
set stream [open $table]
while {[gets $stream line] >= 0} {
  dict set original {*}$line
}
close $stream
set handoff [port_slacks]

set worst -1.0
set worst_where ""
set ports 0
set groups 0
proc mismatch {message} {
  puts "FAIL  $message"
  incr ::failures
}
foreach name [lsort -unique [concat [dict keys $original] [dict keys $handoff]]] {
  if {![dict exists $original $name] || ![dict exists $handoff $name]} {
    mismatch "$name is timed under one set of constraints only"
    continue
  }
  if {$name ne "design"} {
    incr ports
  }
  set before [dict get $original $name]
  set after [dict get $handoff $name]
  foreach check {setup hold} {
    set keys {}
    foreach slacks [list $before $after] {
      if {[dict exists $slacks $check]} {
        lappend keys {*}[dict keys [dict get $slacks $check]]
      }
    }
    foreach group [lsort -unique $keys] {
      if {![dict exists $before $check $group]} {
        mismatch "$name $check, $group: only under the hand-off constraints"
        continue
      }
      if {![dict exists $after $check $group]} {
        mismatch "$name $check, $group: missing under the hand-off constraints"
        continue
      }
      incr groups
      set old [dict get $before $check $group]
      set new [dict get $after $check $group]
      set difference [expr {abs($new - $old)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_where "$name $check, $group"
      }
      if {$difference > 1.0} {
        mismatch [format "%s %s, %s: slack %.2f ps with the original constraints, %.2f ps with the hand-off" \
          $name $check $group $old $new]
      }
    }
  }
}
verdict [expr {$groups > 0}] "slacks found under both sets of constraints"
puts [format "compared %d ports in %d port, check and group entries: worst difference %.2f ps (%s)" \
  $ports $groups [expr {max($worst, 0)}] $worst_where]
puts "$failures failed"
if {$failures} {
  exit 1
}
