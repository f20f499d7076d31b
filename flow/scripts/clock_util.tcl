# Clock arrival for the tree scripts: the mean of the late arrivals of the
# rising clock edge at the given clock pins, in ps. Only the clock's own
# tags count, since test controls and clock gates' enables also reach the
# clock pins as data.
proc pin_clock_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    error "clock_arrival: no timing pin for $pin_name"
  }
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "clock_arrival: no clock arrives at $pin_name"
  }
  return $arrival
}

proc clock_arrival {iterms} {
  # arrivals are read only once the timing is brought up to date
  sta::worst_slack_cmd max
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [pin_clock_arrival [$iterm getName]]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# the midpoint between the earliest and the latest of the given clock pins
proc clock_midpoint {iterms} {
  sta::worst_slack_cmd max
  set arrivals [lmap iterm $iterms {pin_clock_arrival [$iterm getName]}]
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
}

# the centre of the given pins, in um
proc pins_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Puts a buffer between a net and some of its loads and returns it. The name
# counter is global, since the hooks are sourced inside a procedure.
proc buffer_loads {cell net_name iterms location} {
  incr ::clock_buffer_count
  set load_pins {}
  foreach iterm $iterms {
    lappend load_pins [get_pins [$iterm getName]]
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells $cell] 0] -net [get_nets $net_name] -load_pins $load_pins \
    -location $location -buffer_name clock_delay_$::clock_buffer_count \
    -net_name clock_delay_net_$::clock_buffer_count
  return [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
}
if {![info exists ::clock_buffer_count]} {
  set ::clock_buffer_count 0
}
