source [file dirname [info script]]/flat_design.tcl

# A path end lives only until the next search, so its figures are read at
# once. Each path counts for the partitions that it starts or ends in.
set path_count 1000
proc worst_of {side selection} {
  set worst {}
  set ends [find_timing_paths -path_delay $side -group_path_count $::path_count -endpoint_path_count 1 {*}$selection]
  foreach end $ends {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    foreach pin [list $start $finish] {
      if {[regexp {^(u_part[0-3])/} [get_full_name $pin] -> instance]
        && (![dict exists $worst $instance] || $slack < [lindex [dict get $worst $instance] 0])} {
        dict set worst $instance [list $slack $start $finish]
      }
    }
  }
  return [list $worst [llength $ends]]
}

# One search covers every partition, and a partition is searched alone only
# when the first search may have stopped short of it.
proc worst_paths {side selections} {
  set combined {}
  dict for {instance selection} $selections {
    dict for {option objects} $selection {
      dict lappend combined $option {*}$objects
    }
  }
  lassign [worst_of $side $combined] worst count
  if {$count >= $::path_count} {
    dict for {instance selection} $selections {
      if {![dict exists $worst $instance]} {
        set alone [lindex [worst_of $side $selection] 0]
        if {[dict exists $alone $instance]} {
          dict set worst $instance [dict get $alone $instance]
        }
      }
    }
  }
  return $worst
}

proc describe {worst instance} {
  if {![dict exists $worst $instance]} {
    return "no constrained path"
  }
  lassign [dict get $worst $instance] slack start end
  return [format "%.1f ps, %s to %s" $slack [get_full_name $start] [get_full_name $end]]
}

# setup and hold
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  verdict [expr {$wns >= 0}] [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $check $mode $corner $wns $tns]
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set report [string trim [sta::redirect_string_end]]
if {$report ne ""} {
  puts [join [lrange [split $report \n] 0 40] \n]
}
verdict [expr {$report eq ""}] "no unconstrained endpoint and no unclocked register"

# partition boundaries
set boundaries {}
foreach instance $partitions {
  set pins {}
  foreach pin [get_pins $instance/*] {
    if {[get_name [$pin port]] ni {enc_clk hart_clk}} {
      lappend pins $pin
    }
  }
  dict set boundaries $instance [list -through $pins]
}
foreach {check side} {setup max hold min} {
  set worst [worst_paths $side $boundaries]
  foreach instance $partitions {
    puts "boundary $instance $check: [describe $worst $instance]"
  }
}

# crossings inside each partition
# In shift mode both trees carry scan_clk, so these are same-clock paths
# between the hart and enc_clk trees. They keep their functional bound and no
# hold check, and the offset between the trees is shown with each.
set groups {"storage to E0" {} "Gray pointers" {} "other synchronizers" {}}
foreach instance $partitions {
  set pointers [get_pins $instance/u_fifo.u_*_pointer_to_*.stage1*/D]
  set others {}
  foreach pin [get_pins "$instance/u_fifo.u_*_to_enc.stage1*/D $instance/u_fifo.u_*_to_hart.stage1*/D"] {
    if {$pin ni $pointers} {
      lappend others $pin
    }
  }
  dict set groups "storage to E0" $instance \
    [list -from [get_cells $instance/u_fifo.g_entry*] -to [get_pins $instance/u_intake.item*/D]]
  dict set groups "Gray pointers" $instance [list -to $pointers]
  dict set groups "other synchronizers" $instance [list -to $others]
}
dict for {name selections} $groups {
  set bound [worst_paths max $selections]
  set hold [worst_paths min $selections]
  foreach instance $partitions {
    set offset ""
    if {[dict exists $bound $instance]} {
      lassign [dict get $bound $instance] slack start finish
      if {![get_property $start is_port] && ![get_property $finish is_port]} {
        set launch [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
        set capture [get_pins -of_objects [get_cells -of_objects $finish] -filter "is_register_clock == 1"]
        if {[llength $launch] == 1 && [llength $capture] == 1} {
          set offset [format ", capture clock %+.1f ps from launch (late arrivals)" \
            [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_max_rise]}]]
        }
      }
    }
    puts "crossing $instance $name: bound [describe $bound $instance]$offset; hold [describe $hold $instance]"
  }
}

# worst paths
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

if {$draft} {
  puts "DRAFT  no parasitics were read, so these are no sign-off figures"
}
puts "$failures failed"
if {$failures} {
  exit 1
}
