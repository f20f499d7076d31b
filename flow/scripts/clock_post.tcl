source $::env(PROJECT)/flow/scripts/clock_util.tcl

set block [ord::get_db_block]
set ::register_leaves [dict create]
set macro_joins [dict create]

# macro clock pins onto the register tree
# The register tree is what the root drives through buffers and inverters
# alone, and its leaves are the nets that reach flip-flops' clock pins. The
# leaves are found by what they drive, because the builder also names the
# clock-gate tree's leaves after the root, and a macro on one of those was
# clocked 150 ps ahead of the registers (run r10). Each macro joins the net
# that drives the nearest leaf's buffer, through a buffer of its own at its
# clock pins, so that its buffer stands beside the leaf's and the macro is
# clocked with the leaf's registers. Joined to the leaf itself, the macros
# came about 50 ps late, and two counter banks' read clocks ended on the
# leaf, whose registers read 120.5 ps of clock slew (run r13). The buffer is
# the strongest one, because a BUFx4 took 120 ps at SS to drive a register
# file's 25 fF of clock pins and cost 7 ps of setup on the write data (run
# r11).
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register_leaves {root_net} {
  set leaves {}
  set visited [dict create]
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)\w*_ASAP7} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)\w*_ASAP7} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && $net ne $root_net} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {$pin_name in {enc_clk hart_clk}} {
    continue
  }
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "no net $root_name for $inst_name/$pin_name"
  }
  if {![dict exists $::register_leaves $root_name]} {
    dict set ::register_leaves $root_name [register_leaves $root]
    puts "clock_post: [llength [dict get $::register_leaves $root_name]] register leaves under $root_name"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [dict get $::register_leaves $root_name] {
    lassign [box_centre [[[$net getFirstOutput] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of the $root_name tree for $inst_name/$pin_name"
  }
  set best [[[[$best getFirstOutput] getInst] findITerm A] getNet]
  $iterm connect $best
  dict lappend macro_joins [list $inst_name [$best getName]] $iterm
  puts "clock_post: $inst_name/$pin_name on [$best getName]"
}

# The joins above were made in the database, so the wire estimates are
# brought up to date before any buffer goes in.
estimate_parasitics -placement
dict for {join iterms} $macro_joins {
  lassign $join inst_name net_name
  set buffer [buffer_loads BUFx12f_ASAP7_75t_SL $net_name $iterms [pins_centre $iterms]]
  puts "clock_post: $inst_name clocked through [$buffer getName]"
}

# partition clock pins at the top
if {[info exists ::env(TRUNK_TCL)]} {
  source $::env(TRUNK_TCL)
}

# far sinks
# The builder can hang a register on a leaf far across the die. Two north
# strip port registers of the AXI master sat 94 um from their leaf and read
# 100.6 ps of clock slew at TT (run r10), and a partition register 50 to
# 80 um from its leaf read 173.8 ps (run r11). A register more than 45 um from
# its leaf driver gets a buffer halfway along the wire.
set far_sinks {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [box_centre [[$driver getInst] getBBox]] driver_x driver_y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 45 * [$block getDbUnitsPerMicron]} {
      lappend far_sinks [list [$net getName] $iterm [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
    }
  }
}
foreach sink $far_sinks {
  lassign $sink net_name iterm x y
  puts "clock_post: [[$iterm getInst] getName] is far from its leaf on $net_name"
  set dbu [$block getDbUnitsPerMicron]
  set buffer [buffer_loads BUFx4_ASAP7_75t_SL $net_name [list $iterm] \
    [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  puts "clock_post: buffered by [$buffer getName]"
}

source $::env(PROJECT)/flow/scripts/skew.tcl
source $::env(PROJECT)/flow/scripts/scan_reorder.tcl

# repair against the built tree
# The port budgets follow the mean register arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
estimate_parasitics -placement
repair_clock_nets
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
