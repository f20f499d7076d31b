set block [ord::get_db_block]

# macro clock pins onto the register tree
# Each pin joins the leaf net whose driver is nearest, so that the macro is
# clocked with the registers around it.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {$pin_name in {enc_clk hart_clk}} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [box_centre [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$root_name" [$net getName]]} {
      continue
    }
    lassign [box_centre [[[$net getFirstOutput] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $root_name tree for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts "clock_post: $inst_name/$pin_name on [$best getName]"
}

# partition clock pins at the top
if {[info exists ::env(TRUNK_TCL)]} {
  source $::env(TRUNK_TCL)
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
