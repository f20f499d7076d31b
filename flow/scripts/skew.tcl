# Scheduled clock offsets, applied after the tree is built and before timing
# repair. A late offset puts delay buffers in front of the named registers'
# clock pins, one leaf net at a time. An early offset gives their clock pins a
# branch of their own from the root of the tree. Both are repeated until the
# measured offset is as close to the schedule as one more step can bring it.
package require csv
source $::env(PROJECT)/flow/scripts/clock_util.tcl
source $::env(PROJECT)/flow/scripts/trace.tcl

set block [ord::get_db_block]
set design [$block getName]
set channel [open $::env(SKEW_SCHEDULE)]
set lines {}
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match "#*" $line]} {
    lappend lines $line
  }
}
close $channel

# clock pins on enc_clk: registers by instance name, macros as instance/pin
set register_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[trace::is_register $inst]} {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL" && [trace::clock_port $iterm] eq "enc_clk"} {
      dict set register_pins [$inst getName] $iterm
    }
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {rclk wclk clk}
          && [trace::clock_port $iterm] eq "enc_clk"} {
        dict set macro_pins [$inst getName]/[[$iterm getMTerm] getName] $iterm
      }
    }
  }
}

set scheduled {}
set offsets {}
foreach line [lrange $lines 1 end] {
  lassign [csv::split $line] level registers offset path reason
  if {$level ne $design} {
    continue
  }
  # only * and ? are wildcards, and names are matched without their escapes
  set pattern [string map {[ \\[ ] \\]} $registers]
  set pins {}
  set candidates [expr {[string match */* $registers] ? $macro_pins : $register_pins}]
  dict for {name iterm} $candidates {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      lappend pins $iterm
      dict set scheduled $name 1
    }
  }
  if {![llength $pins]} {
    error "skew schedule: $registers matches no enc_clk register in $design"
  }
  lappend offsets [list $registers $offset $pins]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reference {}
dict for {name iterm} $register_pins {
  if {![dict exists $scheduled $name]} {
    lappend reference $iterm
  }
}
set base [clock_arrival $reference]

# A late offset takes one buffer a leaf net, and the buffer's size is chosen
# from these by measurement. A further stage is added only where the largest
# size still falls short.
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set db [ord::get_db]

proc measured_offset {pins base} {
  estimate_parasitics -placement
  return [expr {[clock_arrival $pins] - $base}]
}

foreach entry $offsets {
  lassign $entry registers offset pins
  set branched 0
  set measured [measured_offset $pins $base]
  for {set stage 0} {$stage < 12 && abs($offset - $measured) >= 10} {incr stage} {
    set nets {}
    foreach iterm $pins {
      dict lappend nets [[$iterm getNet] getName] $iterm
    }
    if {$offset > $measured} {
      set buffers {}
      dict for {net_name group} $nets {
        lappend buffers [buffer_loads [lindex $sizes 0] $net_name $group [pins_centre $group]]
      }
      set best_size ""
      set best_error 0
      foreach size $sizes {
        foreach buffer $buffers {
          $buffer swapMaster [$db findMaster $size]
        }
        set error [expr {abs($offset - [measured_offset $pins $base])}]
        if {$best_size eq "" || $error < $best_error} {
          set best_size $size
          set best_error $error
        }
      }
      foreach buffer $buffers {
        $buffer swapMaster [$db findMaster $best_size]
      }
    } else {
      # Early: the pins leave the tree for a branch of their own from its
      # root, with a buffer halfway, and the late step above then delays the
      # branch to the schedule. Moving them up the tree instead loaded its
      # upper nets with the banks' pins and wires, which made the top's
      # registers up to 657 ps late (run r12).
      if {$branched} {
        break
      }
      set net [[lindex $pins 0] getNet]
      while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![trace::is_buffer [$driver getInst]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      estimate_parasitics -placement
      lassign [pins_centre $pins] pins_x pins_y
      lassign [expr {$driver eq "NULL" ? [list $pins_x $pins_y] : [pins_centre [list $driver]]}] root_x root_y
      buffer_loads BUFx12f_ASAP7_75t_SL [$net getName] $pins \
        [list [expr {($pins_x + $root_x) / 2}] [expr {($pins_y + $root_y) / 2}]]
      # Each macro pin gets a buffer of its own before the late steps are
      # sized. Added afterwards, they took the shared wire's load off the
      # branch and left the staging banks 201.5 ps early against -80 ps
      # (run r17).
      if {[llength $pins] > 1} {
        foreach iterm $pins {
          buffer_loads BUFx12f_ASAP7_75t_SL [[$iterm getNet] getName] [list $iterm] [pins_centre [list $iterm]]
        }
      }
      set branched 1
    }
    set measured [measured_offset $pins $base]
  }
  puts [format "skew: %-40s scheduled %+6.1f ps, placed %+6.1f ps, %d pins" \
    $registers $offset $measured [llength $pins]]
}
