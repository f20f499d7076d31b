set database $::env(CHECK_DB)
if {![file isfile $database]} {
  error "database $database does not exist"
}
puts [format "input database %s (%s, %d bytes)" $database \
  [clock format [file mtime $database] -format {%Y-%m-%d %H:%M}] [file size $database]]
read_db $database
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  puts "damage $::env(CHECK_DAMAGE)"
  source $::env(CHECK_DAMAGE)
}

source [file join [file dirname [info script]] verdict.tcl]

# limits
switch $design {
  te_part {
    set hold_limit 8.0
  }
  te_top {
    set hold_limit 10.0
  }
  default {
    error "no limits for $design"
  }
}
set slvt_limit 32.0

# cells
# Fill and decap cells are both CORE SPACER in the kit and are left out with
# taps and macros. repair_timing names each hold buffer that it inserts
# hold<N>, and the name stays when the buffer is resized later. The top's own
# delay cells for hold on paths from its inputs are named port_hold<N>.
set excluded {}
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
set slvt_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    dict incr excluded $type
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {^(port_)?hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $size}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $size}]
  }
}
if {!$cells} {
  error "$database holds no standard cell"
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "design $design: $cells standard cells, [format %.1f $area] um2; left out $excluded"
if {!$routed} {
  puts "note  the database holds no routed net, so these are not the routed figures"
}

set hold_share [expr {100 * $hold_area / $area}]
verdict [expr {$hold_share <= $hold_limit}] [format "hold buffers %d cells, %.1f um2, %.2f%% of standard-cell area, limit %.0f%%" \
  $hold_cells $hold_area $hold_share $hold_limit]

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
verdict [expr {$slvt_share <= $slvt_limit}] [format "SLVT %d of %d cells, %.2f%% (%.2f%% of area), limit %.0f%%" \
  $slvt_cells $cells $slvt_share [expr {100 * $slvt_area / $area}] $slvt_limit]

puts "$failures failed"
if {$failures} {
  exit 1
}
