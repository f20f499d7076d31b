source [file join [file dirname [info script]] trace.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# scan flops by clock domain
set domains {}
set vt ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  set port [trace::clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "[$inst getName] has no clock port"
  }
  dict lappend domains $port $inst
}

# scan enable
# The scan enables join the net behind scan_en's port buffer only now, so
# that the floorplan's repair does not chase an unbuffered net of thousands
# of pins. Repair after placement builds its tree.
set scan_enable [[$block findBTerm scan_en] getNet]
set sinks [trace::loads $scan_enable]
if {[llength $sinks] == 1 && [trace::is_buffer [[lindex $sinks 0] getInst]]} {
  set scan_enable [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
}
dict for {port flops} $domains {
  foreach flop $flops {
    [$flop findITerm SE] connect $scan_enable
  }
}

# The first stage of a synchronizer is kept next to its second stage, so that
# its output still feeds only that flop once the chain is stitched.
set follower {}
set followed {}
dict for {port flops} $domains {
  foreach flop $flops {
    set next [trace::second_stage $flop]
    if {$next ne "" && [string match SDFH* [[$next getMaster] getName]]} {
      dict set follower $flop $next
      dict set followed $next 1
    }
  }
}

# Each domain's flops are cut into vertical strips of equal count, one a
# chain, and each strip is walked in 6 um bands from south to north,
# alternating direction.
set band [expr {6.0 * $dbu}]
set y0 [$core yMin]
set chains {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry =] port indices
  set indices [split $indices ,]
  if {![dict exists $domains $port]} {
    error "no scan flops on $port"
  }

  set units {}
  foreach flop [dict get $domains $port] {
    if {[dict exists $followed $flop]} {
      continue
    }
    set unit [list $flop]
    if {[dict exists $follower $flop]} {
      lappend unit [dict get $follower $flop]
    }
    lassign [$flop getLocation] x y
    lappend units [list $x $y $unit]
  }
  set units [lsort -integer -index 0 $units]

  set total [llength [dict get $domains $port]]
  set count [llength $indices]
  set strip {}
  set placed 0
  set chain 0
  set position 0
  foreach unit $units {
    incr position
    lappend strip $unit
    incr placed [llength [lindex $unit 2]]
    if {$placed * $count >= ($chain + 1) * $total || $position == [llength $units]} {
      set walk {}
      foreach item $strip {
        lassign $item x y members
        set row [expr {int(($y - $y0) / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend walk [list $row $key $members]
      }
      set order {}
      foreach item [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
        lappend order {*}[lindex $item 2]
      }
      dict set chains [lindex $indices $chain] $order
      set strip {}
      incr chain
    }
  }
  dict unset domains $port
}
if {[dict size $domains]} {
  error "scan flops on unlisted clocks: [dict keys $domains]"
}

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]
dict for {index order} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set in_x [expr {max([$core xMin], min([$core xMax], [[$scan_in getBBox] xMin]))}]
  set in_y [expr {max([$core yMin], min([$core yMax], [[$scan_in getBBox] yMin]))}]
  set out_x [expr {max([$core xMin], min([$core xMax], [[$scan_out getBBox] xMin]))}]
  set out_y [expr {max([$core yMin], min([$core yMax], [[$scan_out getBBox] yMin]))}]

  # input buffer at the port
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation $in_x $in_y
  $buffer setPlacementStatus PLACED

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The RTL ties each scan output low. The tie gives way to the last flop,
  # through the port buffer if there is one.
  set net [$scan_out getNet]
  set out [trace::driver $net]
  if {$out ne "" && [trace::is_buffer [$out getInst]]} {
    set buffer [$out getInst]
    set tie [trace::driver [[$buffer findITerm A] getNet]]
    [$buffer findITerm A] disconnect
  } else {
    set tie $out
    if {$tie ne ""} {
      $tie disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation $out_x $out_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
  }
  [$buffer findITerm A] connect $previous
  if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
    set tied [$tie getNet]
    if {$tied eq "NULL" || [llength [trace::loads $tied]] == 0} {
      odb::dbInst_destroy [$tie getInst]
    }
  }

  puts "scan chain $index: [llength $order] flops"
}

# The placer's buffers and the scan port buffers join the supply nets.
global_connect
