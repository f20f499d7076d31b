# Scan chains are stitched by location before the clock tree exists, so
# neighbours in a chain often sit on different leaves of the tree, and every
# such step needs hold buffers. Once the tree is built, each chain keeps its
# flops and its ends but visits them one leaf net at a time, leaves in the
# order the old chain first reached them.
source $::env(PROJECT)/flow/scripts/trace.tcl
set block [ord::get_db_block]

# the SI pin that a net feeds, through repair buffers
proc chain_next {net} {
  foreach iterm [trace::loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [trace::loads $net] {
    set inst [$iterm getInst]
    if {[trace::is_buffer $inst] && ![string match *INV* [[$inst getMaster] getName]]} {
      set found [chain_next [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# A repair buffer that fed only a moved SI pin is taken out.
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [trace::loads $net]] || [llength [$net getBTerms]]} {
    return
  }
  set driver [trace::driver $net]
  if {$driver ne "" && [trace::is_buffer [$driver getInst]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    drop_unloaded $input
  } elseif {$driver eq ""} {
    odb::dbNet_destroy $net
  }
}

# The chains stitched at this level start at their input buffers. At the
# top, the partitions' chains pass through and are not touched.
set reordered 0
set index 0
while {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {
  set buffer [$block findInst scan_in_buffer_$index]
  if {$buffer eq "NULL"} {
    incr index
    continue
  }
  set head [[$buffer findITerm Y] getNet]

  # the chain as stitched, with the synchronizer pairs kept together
  set flops {}
  set si [chain_next $head]
  while {$si ne ""} {
    set flop [$si getInst]
    lappend flops $flop
    set si [chain_next [[$flop findITerm QN] getNet]]
  }
  set tail [[[lindex $flops end] findITerm QN] getNet]

  set units {}
  set leaves {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    set unit [list $flop]
    set next [lindex $flops [expr {$position + 1}]]
    if {$next ne "" && [trace::second_stage $flop] eq $next} {
      lappend unit $next
      incr position
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf [dict size $leaves]
    }
    lappend units [list [dict get $leaves $leaf] [llength $units] $unit]
  }

  # new order, stitched straight from one flop's QN to the next SI
  set previous $head
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    foreach flop [lindex $item 2] {
      set si [$flop findITerm SI]
      set old [$si getNet]
      $si disconnect
      $si connect $previous
      drop_unloaded $old
      set previous [[$flop findITerm QN] getNet]
    }
  }

  # the scan output follows the new last flop
  set out [$block findInst scan_out_buffer_$index]
  if {$out eq "NULL"} {
    set out [[[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput] getInst]
  }
  set a [$out findITerm A]
  set old [$a getNet]
  $a disconnect
  $a connect $previous
  drop_unloaded $old
  puts "scan_reorder: chain $index, [llength $flops] flops on [dict size $leaves] leaf nets"
  incr reordered
  incr index
}
if {!$reordered} {
  error "scan_reorder: no chain stitched at this level"
}
