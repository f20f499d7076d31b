source $::env(PROJECT)/flow/scripts/clock_util.tcl
source $::env(PROJECT)/flow/scripts/trace.tcl

# The partitions' registers sit behind their own tree, whose latency the
# partition's views report. Each partition's enc_clk pin is fed by a buffer of
# its own from the root, and delayed until the partition's registers line up
# with the top's. Where the partition is the later one, the top's tree is
# delayed at its root instead.
set block [ord::get_db_block]
set latency {}
set channel [open $::env(PART_LATENCY_FILE)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set latency {*}$line
  }
}
close $channel
foreach clock {enc_clk hart_clk} {
  if {![dict exists $latency $clock]} {
    error "$::env(PART_LATENCY_FILE) gives no latency for $clock"
  }
}

set partition_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  if {$pin_name ni {enc_clk hart_clk}} {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  $iterm connect [$block findNet $net_name]
  dict set partition_pins $inst_name $pin_name $iterm
  if {$pin_name eq "enc_clk"} {
    set root_name $net_name
  }
}

set top_registers {}
foreach inst [$block getInsts] {
  if {[trace::is_register $inst]} {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL" && [trace::clock_port $iterm] eq "enc_clk"} {
      lappend top_registers $iterm
    }
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The encoder clock's port. The tree builder moves the test clock mux, which
# drives the root, to the middle of its sinks, 118 um from the enc_clk port,
# and the port's driving cell then took 55.8 ps at SS on that wire, with
# 121 ps of slew at the mux (run r19). A strong buffer at the port drives it.
set clock_port [$block findBTerm enc_clk]
set port_box [$clock_port getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 2 * $dbu, ([$port_box xMin] + [$port_box xMax]) / 2))}]
set port_y [expr {max([$core yMin] + $dbu, min([$core yMax] - $dbu, [$port_box yMin]))}]
set port_buffer [buffer_loads BUFx12f_ASAP7_75t_SL [[$clock_port getNet] getName] [trace::loads [$clock_port getNet]] \
  [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]]
puts "trunk: [$port_buffer getName] at the enc_clk port"

# The trunk: a driver at the root, one buffer for each pair of partitions
# between their pins, and one at each partition's enc_clk pin.
proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 2.0}]]
}

proc inst_centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A trunk segment longer than 70 um gets a repeater halfway, and each half
# is split again.
proc split_segment {load} {
  lassign [inst_centre [[[$load getNet] getFirstOutput] getInst]] x0 y0
  lassign [inst_centre [$load getInst]] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= 70.0} {
    return
  }
  set repeater [buffer_loads BUFx12f_ASAP7_75t_SL [[$load getNet] getName] [list $load] \
    [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
  split_segment $load
  split_segment [$repeater findITerm A]
}

set enc_pins {}
dict for {inst_name pins} $partition_pins {
  lappend enc_pins [dict get $pins enc_clk]
}
set root_driver [[[$block findNet $root_name] getFirstOutput] getInst]
set box [$root_driver getBBox]
set dbu [$block getDbUnitsPerMicron]
set root_location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
buffer_loads BUFx12f_ASAP7_75t_SL $root_name $enc_pins $root_location
# The root stands in the central block, where the tree builder puts the mux,
# and each partition's enc_clk pin at the same place in it, 70.5 um from its
# west edge. From the root, the east pair's trunk was 47 um longer and came
# 19 ps later (run r19). A fork midway between the two pairs' centres gives
# both pairs the same length of trunk.
set pairs [list [lrange [lsort -dictionary [dict keys $partition_pins]] 0 1] \
                [lrange [lsort -dictionary [dict keys $partition_pins]] 2 3]]
set centres {}
foreach pair $pairs {
  lappend centres [pins_centre [lmap inst_name $pair {dict get $partition_pins $inst_name enc_clk}]]
}
lassign $centres west east
set fork [buffer_loads BUFx12f_ASAP7_75t_SL [[[lindex $enc_pins 0] getNet] getName] $enc_pins \
  [list [expr {([lindex $west 0] + [lindex $east 0]) / 2}] [expr {([lindex $west 1] + [lindex $east 1]) / 2 + 2.0}]]]
split_segment [$fork findITerm A]
foreach pair $pairs {
  set pair_pins {}
  foreach inst_name $pair {
    lappend pair_pins [dict get $partition_pins $inst_name enc_clk]
  }
  set pair_buffer [buffer_loads BUFx12f_ASAP7_75t_SL [[[lindex $pair_pins 0] getNet] getName] $pair_pins \
    [pins_centre $pair_pins]]
  foreach iterm $pair_pins {
    set pin_buffer [buffer_loads BUFx12f_ASAP7_75t_SL [[$iterm getNet] getName] [list $iterm] [pin_location $iterm]]
    split_segment [$pin_buffer findITerm A]
  }
  split_segment [$pair_buffer findITerm A]
}
estimate_parasitics -placement

set part_latency [dict get $latency enc_clk]
proc partition_arrivals {partition_pins part_latency} {
  set arrivals {}
  dict for {inst_name pins} $partition_pins {
    dict set arrivals $inst_name [expr {[clock_arrival [list [dict get $pins enc_clk]]] + $part_latency}]
  }
  return $arrivals
}

# Partitions later than the top: delay the top's tree at its root. The root
# steps stop within 10 ps, less than the 15 ps that starts a delay at a
# partition's pin, because a delay at the pin lengthens the top's share of
# the insertion (a buffer at each pin left 279 to 295 ps against 270 ps in
# run r17).
set top_arrival [clock_midpoint $top_registers]
set late [tcl::mathfunc::min {*}[dict values [partition_arrivals $partition_pins $part_latency]]]
set root_loads {}
foreach iterm [trace::loads [$block findNet $root_name]] {
  if {![string match clock_delay_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
puts [format "trunk: top registers at %.1f ps, earliest partition at %.1f ps" $top_arrival $late]
for {set round 0} {$round < 12 && $late - $top_arrival > 10} {incr round} {
  set root [lindex $root_loads 0]
  buffer_loads BUFx4_ASAP7_75t_L [[$root getNet] getName] $root_loads [pins_centre $root_loads]
  estimate_parasitics -placement
  set top_arrival [clock_midpoint $top_registers]
  # the lighter root net speeds up the trunk too
  set late [tcl::mathfunc::min {*}[dict values [partition_arrivals $partition_pins $part_latency]]]
  puts [format "trunk: root delay %d, top registers at %.1f ps, earliest partition at %.1f ps" \
    [expr {$round + 1}] $top_arrival $late]
}

# partitions earlier than the top: delay each at its pin
dict for {inst_name pins} $partition_pins {
  set iterm [dict get $pins enc_clk]
  for {set round 0} {$round < 12} {incr round} {
    set arrival [expr {[clock_arrival [list $iterm]] + $part_latency}]
    if {$top_arrival - $arrival < 15} {
      break
    }
    buffer_loads BUFx4_ASAP7_75t_L [[$iterm getNet] getName] [list $iterm] [pin_location $iterm]
    estimate_parasitics -placement
    puts [format "trunk: %s delayed at its pin, %.1f ps before the top" $inst_name [expr {$top_arrival - $arrival}]]
  }
}

puts [format "trunk: top registers at %.1f ps" $top_arrival]
dict for {inst_name arrival} [partition_arrivals $partition_pins $part_latency] {
  puts [format "trunk: %s registers at %.1f ps (pin %.1f ps, partition %.1f ps)" $inst_name $arrival \
    [expr {$arrival - $part_latency}] $part_latency]
}

source $::env(PROJECT)/flow/te_top/scan_clock.tcl
