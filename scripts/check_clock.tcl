if {$::env(FLAT_MODE) ne "func" || $::env(FLAT_CORNER) ne "SS"} {
  error "the clock tree is measured in func mode at SS, not $::env(FLAT_MODE) at $::env(FLAT_CORNER)"
}
source [file dirname [info script]]/flat_design.tcl

set insertion_limit 600.0
# the split of the insertion between the levels, from the design manual
set top_share_limit 270.0
set part_share_limit 330.0
set skew_limit 100.0
set offset_limit 150.0
set schedule_tolerance 25.0

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# schedule
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  set length [string length $line]
  for {set i 0} {$i < $length} {incr i} {
    set char [string index $line $i]
    if {$quoted} {
      if {$char eq "\"" && [string index $line [expr {$i + 1}]] eq "\""} {
        append field \"
        incr i
      } elseif {$char eq "\""} {
        set quoted 0
      } else {
        append field $char
      }
    } elseif {$char eq "\""} {
      set quoted 1
    } elseif {$char eq ","} {
      lappend fields [string trim $field]
      set field ""
    } else {
      append field $char
    }
  }
  if {$quoted} {
    error "unclosed quote in: $line"
  }
  lappend fields [string trim $field]
  return $fields
}

# Comment lines and blank lines are skipped, and each file has its own header.
set schedule {}
foreach schedule_file $::env(CLOCK_SCHEDULE) {
  if {![file isfile $schedule_file]} {
    error "schedule $schedule_file does not exist"
  }
  puts [format "input %-16s %s (%s, %d bytes)" schedule $schedule_file \
    [clock format [file mtime $schedule_file] -format {%Y-%m-%d %H:%M}] [file size $schedule_file]]
  set stream [open $schedule_file]
  set lines [split [read $stream] \n]
  close $stream
  set header {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trimright $line \r]
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [csv_fields $line]
    if {![llength $header]} {
      set header $fields
      if {$header ne {level registers offset_ps path reason}} {
        error "$schedule_file line $number: the header is '$line', not 'level,registers,offset_ps,path,reason'"
      }
      continue
    }
    lassign $fields level registers offset path reason
    if {[llength $fields] != 5 || $level ni {te_part te_top} || $registers eq ""
      || ![string is double -strict $offset] || $path eq "" || $reason eq ""} {
      error "$schedule_file line $number: expected level (te_part or te_top), registers, offset_ps, path and reason, got: $line"
    }
    lappend schedule [list $level $registers $offset $path $reason]
  }
  if {![llength $header]} {
    error "$schedule_file has no header"
  }
}
puts "schedule: [llength $schedule] rows"

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "damage $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}

# sinks
# Reading an arrival before a full timing update crashes the timer, so one
# is forced here.
worst_slack -max
set sinks {}
set unsupported {}
set unclocked {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  set name [string map {\\ {}} [get_full_name $cell]]
  set level te_top
  set instance ""
  set local $name
  if {[regexp {^(u_part[0-3])/(.*)$} $name -> instance local]} {
    set level te_part
  }
  if {[get_property $cell is_memory]} {
    set kind macro
    set pins [get_pins -of_objects $cell -filter "is_clock == 1"]
  } elseif {[regexp {^(DFFH|SDFH|DFFASRH)} $master]} {
    set kind flop
    set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  } elseif {[regexp {^DLL} $master] && [string match *_scan_lockup $local]} {
    # a lockup latch closes on the rising edge, which is the arrival counted
    set kind latch
    set pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  } else {
    lappend unsupported "$name ($master)"
    continue
  }
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
      continue
    }
    set sink_name [expr {$kind eq "macro" ? "$local/[get_name [$pin port]]" : $local}]
    lappend sinks [dict create pin [get_full_name $pin] clock [get_name $clocks] kind $kind \
      level $level instance $instance local $sink_name late [get_property $pin arrival_max_rise] offset 0.0 row -1]
  }
}
verdict [expr {![llength $unsupported]}] "every register is a rising-edge flop, a lockup latch or a macro ([llength $unsupported] others[expr {[llength $unsupported] ? ", [lrange $unsupported 0 3]" : ""}])"
verdict [expr {![llength $unclocked]}] "every sink has one clock ([llength $unclocked] others[expr {[llength $unclocked] ? ", [lrange $unclocked 0 3]" : ""}])"
puts "sinks: [llength $sinks] clock pins of flops and macros"

# A register in a partition is named u_partN/ and its flattened name
# (u_fifo.g_entry[0].stored[3]), which a row's glob is matched against, with
# brackets taken literally. A row with a pin (u_cache.u_ram.u_ram/rclk) names
# macro clock pins.
set overlaps {}
for {set index 0} {$index < [llength $schedule]} {incr index} {
  lassign [lindex $schedule $index] level registers offset
  set pattern [string map {[ \\[ ] \\]} $registers]
  set kind [expr {[string match */* $registers] ? "macro" : "flop"}]
  for {set sink 0} {$sink < [llength $sinks]} {incr sink} {
    set entry [lindex $sinks $sink]
    if {[dict get $entry kind] ne $kind || [dict get $entry level] ne $level
      || ![string match $pattern [dict get $entry local]]} {
      continue
    }
    if {[dict get $entry row] >= 0} {
      lappend overlaps [dict get $entry pin]
    }
    dict set entry offset $offset
    dict set entry row $index
    lset sinks $sink $entry
  }
}
verdict [expr {![llength $overlaps]}] "no register is matched by two rows ([llength $overlaps] are[expr {[llength $overlaps] ? ", [lrange $overlaps 0 3]" : ""}])"

# insertion
set enc_sinks {}
foreach entry $sinks {
  if {[dict get $entry clock] eq "enc_clk"} {
    lappend enc_sinks $entry
  }
}
set worst {}
set over 0
foreach entry $enc_sinks {
  if {[dict get $entry late] > $insertion_limit} {
    incr over
  }
  if {![llength $worst] || [dict get $entry late] > [dict get $worst late]} {
    set worst $entry
  }
}
if {![llength $worst]} {
  error "no sink is clocked by enc_clk"
}
verdict [expr {!$over}] [format "enc_clk insertion %.1f ps at %s, limit %.0f ps (%d of %d sinks over, late arrival)" \
  [dict get $worst late] [dict get $worst pin] $insertion_limit $over [llength $enc_sinks]]

set top_enc {}
foreach entry $enc_sinks {
  if {[dict get $entry level] eq "te_top"} {
    lappend top_enc [dict get $entry late]
  }
}
if {[llength $top_enc]} {
  puts [format "insertion enc_clk te_top own sinks: %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}$top_enc] [tcl::mathfunc::max {*}$top_enc]]
}

# The share at the top ends at the first cells behind the partition's clock
# pin, because a hierarchical pin has no arrival of its own.
foreach instance $partitions {
  set hart [string index $instance end]
  foreach {port clock} [list enc_clk enc_clk hart_clk hart${hart}_clk] {
    set net [get_nets $instance/$port]
    set boundary {}
    foreach pin [get_pins -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend boundary [get_property $pin arrival_max_rise]
      }
    }
    if {![llength $boundary]} {
      error "$instance/$port reaches no cell inside the partition"
    }
    set top_share [tcl::mathfunc::min {*}$boundary]
    set inside {}
    foreach entry $sinks {
      if {[dict get $entry instance] eq $instance && [dict get $entry clock] eq $clock} {
        lappend inside [dict get $entry late]
      }
    }
    if {![llength $inside]} {
      error "no sink in $instance is clocked by $clock"
    }
    set total [tcl::mathfunc::max {*}$inside]
    set part_share [expr {$total - $top_share}]
    verdict [expr {$top_share <= $top_share_limit}] \
      [format "%s %s top share %.1f ps to %s/%s, limit %.0f ps" $clock $instance $top_share $instance $port $top_share_limit]
    verdict [expr {$part_share <= $part_share_limit}] \
      [format "%s %s partition share %.1f ps (insertion %.1f ps), limit %.0f ps" $clock $instance $part_share $total $part_share_limit]
  }
}

# skew
foreach clock [lsort -unique [lmap entry $sinks {dict get $entry clock}]] {
  set lowest {}
  set highest {}
  foreach entry $sinks {
    if {[dict get $entry clock] ne $clock} {
      continue
    }
    dict set entry skewed [expr {[dict get $entry late] - [dict get $entry offset]}]
    if {![llength $lowest] || [dict get $entry skewed] < [dict get $lowest skewed]} {
      set lowest $entry
    }
    if {![llength $highest] || [dict get $entry skewed] > [dict get $highest skewed]} {
      set highest $entry
    }
  }
  set skew [expr {[dict get $highest skewed] - [dict get $lowest skewed]}]
  verdict [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps less scheduled offsets, limit %.0f ps (%s %.1f ps, %s %.1f ps, late arrivals)" \
    $clock $skew $skew_limit [dict get $highest pin] [dict get $highest skewed] [dict get $lowest pin] [dict get $lowest skewed]]
}

# schedule against the tree
# Each row is measured against the unscheduled flops of its own level and
# instance on the same clock.
for {set index 0} {$index < [llength $schedule]} {incr index} {
  lassign [lindex $schedule $index] level registers offset
  verdict [expr {abs($offset) <= $offset_limit}] [format "row %d (%s %s) offset %+.1f ps, limit %.0f ps" \
    [expr {$index + 1}] $level $registers $offset $offset_limit]
  set places [expr {$level eq "te_part" ? $partitions : [list ""]}]
  set matched 0
  foreach instance $places {
    set scheduled {}
    set clocks {}
    foreach entry $sinks {
      if {[dict get $entry row] == $index && [dict get $entry instance] eq $instance} {
        lappend scheduled [dict get $entry late]
        lappend clocks [dict get $entry clock]
      }
    }
    if {![llength $scheduled]} {
      continue
    }
    set clocks [lsort -unique $clocks]
    set where [expr {$instance eq "" ? "te_top" : $instance}]
    if {[llength $clocks] != 1} {
      verdict 0 "row [expr {$index + 1}] ($registers) in $where matches pins on several clocks: $clocks"
      continue
    }
    set reference {}
    foreach entry $sinks {
      if {[dict get $entry kind] eq "flop" && [dict get $entry row] < 0 && [dict get $entry level] eq $level
        && [dict get $entry instance] eq $instance && [dict get $entry clock] eq $clocks} {
        lappend reference [dict get $entry late]
      }
    }
    if {![llength $reference]} {
      verdict 0 "row [expr {$index + 1}] ($registers) in $where: no unscheduled $clocks flop to measure against"
      continue
    }
    set measured [expr {[mean $scheduled] - [mean $reference]}]
    set miss [expr {$measured - $offset}]
    verdict [expr {abs($miss) <= $schedule_tolerance}] \
      [format "row %d (%s) in %s: %d pins on %s at %+.1f ps against %+.1f ps scheduled, %+.1f ps off the schedule, limit %.0f ps (late arrivals)" \
        [expr {$index + 1}] $registers $where [llength $scheduled] $clocks $measured $offset $miss $schedule_tolerance]
    incr matched
  }
  if {!$matched} {
    verdict 0 "row [expr {$index + 1}] ($level $registers) matches no register or macro clock pin"
  }
}

if {$draft} {
  puts "DRAFT  no parasitics were read, so these are no sign-off figures"
}
puts "$failures failed"
if {$failures} {
  exit 1
}
