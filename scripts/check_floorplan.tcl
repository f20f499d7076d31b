source $::env(PROJECT)/flow/scripts/trace.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set starting_db [odb::dbDatabase_create]
odb::read_db $starting_db $::env(CHECK_FLOORPLAN_DB)
set starting [[$starting_db getChip] getBlock]

if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
  set core [$block getCoreArea]
  set die [$block getDieArea]
}

source [file join [file dirname [info script]] verdict.tcl]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# targets
switch $design {
  te_part {
    set utilization {0.51 0.53}
    set max_layer M5
    set supply_layer M5
    set sides {
      bottom {retire_valid retire_data* hart_clk hart_rst_n test_mode scan_en scan_in* scan_out*}
      top {link_* cfg_* status_* enc_clk enc_rst_n}
    }
    set chains {0 hart_clk 1 enc_clk 2 enc_clk 3 enc_clk}
    set keep_out 0
    set max_die_area 11100
    set aspect ""
  }
  te_top {
    set utilization {}
    set max_layer M7
    set supply_layer M9
    set sides {
      bottom {hart*_retire_* hart*_clk hart*_rst_n scan_in?[0-9]? scan_out?[0-9]? scan_in?1[0-5]? scan_out?1[0-5]?}
      top {axi_* dbg_* enc_clk enc_rst_n}
      left {scan_clk scan_en test_mode scan_in?1[67]? scan_out?1[67]?}
    }
    set chains {16 enc_clk 17 enc_clk}
    set keep_out 20.0
    set max_die_area 87000
    set aspect 2.5
  }
  default {
    error "no targets for $design"
  }
}

# outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
verdict [expr {$die_area <= $max_die_area}] \
  [format "die %.2f x %.2f um, %.0f um2 (limit %d)" $die_width $die_height $die_area $max_die_area]
if {$aspect ne ""} {
  set ratio [expr {$die_width / $die_height}]
  verdict [expr {abs($ratio - $aspect) <= 0.01 * $aspect}] \
    [format "aspect ratio %.3f:1 (target %.1f:1 within 1%%)" $ratio $aspect]
}

# starting utilization: cells and macros after scan replacement, over the core
if {[llength $utilization]} {
  set area 0.0
  foreach inst [$starting getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set starting_core [$starting getCoreArea]
  set core_area [expr {[microns [$starting_core dx]] * [microns [$starting_core dy]]}]
  set value [expr {$area / $core_area}]
  lassign $utilization low high
  verdict [expr {$value >= $low && $value <= $high}] \
    [format "starting utilization %.1f%% (target %.0f%% to %.0f%%)" [expr {100 * $value}] \
      [expr {100 * $low}] [expr {100 * $high}]]
}

# pin sides
set edge_of {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set edge ""
  if {[$box yMin] <= [$die yMin]} { set edge bottom }
  if {[$box yMax] >= [$die yMax]} { set edge top }
  if {[$box xMin] <= [$die xMin]} { set edge left }
  if {[$box xMax] >= [$die xMax]} { set edge right }
  dict set edge_of [$bterm getName] $edge
}
foreach {edge patterns} $sides {
  foreach pattern $patterns {
    set names [dict keys $edge_of $pattern]
    set wrong {}
    foreach name $names {
      if {[dict get $edge_of $name] ne $edge} {
        lappend wrong $name
      }
    }
    verdict [expr {[llength $names] && ![llength $wrong]}] \
      "$pattern: [llength $names] pins on the $edge edge[expr {[llength $wrong] ? ", not [lrange $wrong 0 3]" : ""}]"
  }
}

# routing layers
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $max_layer}] \
  "signal routing up to $::env(MAX_ROUTING_LAYER) (target $max_layer)"
set tech [ord::get_db_tech]
set limit [[$tech findLayer $supply_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high [$layer getName]
      }
    }
  }
}
verdict [expr {![llength $high]}] "supply straps up to $supply_layer[expr {[llength $high] ? ", not [lsort -unique $high]" : ""}]"
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $max_layer] getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict [expr {![llength $high]}] "pins up to $max_layer[expr {[llength $high] ? ", not [lrange $high 0 3]" : ""}]"

# macros
proc pin_side {inst} {
  set total 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0}]
      incr pins
    }
  }
  set box [$inst getBBox]
  return [expr {$total / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros [[$inst getMaster] getName] $inst
  }
}

switch $design {
  te_part {
    # Each register file touches the west or east core edge, with its pins
    # toward the pipeline in the middle.
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    dict for {master insts} $macros {
      foreach inst $insts {
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < $centre} {
          set ok [expr {[$box xMin] - [$core xMin] < $dbu && [pin_side $inst] eq "east"}]
          set side west
        } else {
          set ok [expr {[$core xMax] - [$box xMax] < $dbu && [pin_side $inst] eq "west"}]
          set side east
        }
        verdict [expr {$ok && [$inst isFixed]}] \
          "[$inst getName] ([$inst getOrient]) on the $side edge, pins facing inward"
      }
    }
  }
  te_top {
    # Four partitions in a row on a strip of at least 6 um above the core's
    # south edge, with channels of 10 to 12 um between neighbours. The central
    # block spans the north strip's region.
    set row {}
    foreach inst [dict get $macros te_part] {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
    set row [lsort -integer -index 0 $row]
    set bottoms {}
    foreach item $row {
      dict set bottoms [[[lindex $item 1] getBBox] yMin] 1
    }
    set strip [microns [expr {[lindex [dict keys $bottoms] 0] - [$core yMin]}]]
    verdict [expr {[llength $row] == 4 && [dict size $bottoms] == 1 && $strip >= 6.0}] \
      [format "%d partitions in one row, %.2f um above the core edge" [llength $row] $strip]
    set centre [lindex [[$block findRegion north_strip] getBoundaries] 0]
    set edges [list [[[lindex $row 0 1] getBBox] xMax] [[[lindex $row 1 1] getBBox] xMin] \
      [[[lindex $row 1 1] getBBox] xMax] [$centre xMin] \
      [$centre xMax] [[[lindex $row 2 1] getBBox] xMin] \
      [[[lindex $row 2 1] getBBox] xMax] [[[lindex $row 3 1] getBBox] xMin]]
    set widths {}
    set ok 1
    foreach {west east} $edges {
      set width [microns [expr {$east - $west}]]
      lappend widths [format %.2f $width]
      set ok [expr {$ok && $width >= 10.0 && $width <= 12.0}]
    }
    verdict $ok "channels of $widths um (target 10 to 12)"

    # Each staging bank's pins face its partner across the pair's channel.
    set banks [dict get $macros fakeram_256x128]
    foreach inst $banks {
      set box [$inst getBBox]
      set side [pin_side $inst]
      set partner ""
      foreach other $banks {
        set other_box [$other getBBox]
        if {$side eq "east" && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] < 20 * $dbu} {
          set partner $other
        }
        if {$side eq "west" && [$other_box xMax] < [$box xMin] && [$box xMin] - [$other_box xMax] < 20 * $dbu} {
          set partner $other
        }
      }
      verdict [expr {$partner ne "" && [pin_side $partner] ne $side && [$inst isFixed]}] \
        "[$inst getName] ([$inst getOrient]) pins facing its pair partner"
    }
  }
}

# keep-out
# No placement, no wiring on M1 to M4, no cell and no pin in the north-east
# corner.
if {$keep_out > 0} {
  set x0 [expr {[$die xMax] - int($keep_out * $dbu)}]
  set y0 [expr {[$die yMax] - int($keep_out * $dbu)}]
  proc inside {box} {
    upvar x0 x0 y0 y0
    return [expr {[$box xMax] > $x0 && [$box yMax] > $y0}]
  }
  set placement_blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 \
      && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      set placement_blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set routing_blocked [expr {[lsort [dict keys $layers]] eq {M1 M2 M3 M4}}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[inside [$inst getBBox]]} {
      lappend intruders [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[inside [$bterm getBBox]]} {
      lappend intruders [$bterm getName]
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] <= 4 && [inside $sbox]} {
          lappend intruders "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  set intruders [lsort -unique $intruders]
  verdict [expr {$placement_blocked && $routing_blocked && ![llength $intruders]}] \
    "keep-out of $keep_out um at the north-east corner (x [format %.2f [microns $x0]] to [format %.2f [microns [$die xMax]]], y [format %.2f [microns $y0]] to [format %.2f [microns [$die yMax]]]): placement blocked $placement_blocked, M1 to M4 blocked $routing_blocked[expr {[llength $intruders] ? ", holds [lrange $intruders 0 3]" : ""}]"
}

# scan chains
# Each chain runs from scan_in to scan_out through scan inputs alone, stays
# on one clock, and leaves no synchronizer's first stage feeding anything but
# its second stage. Chains are stitched after global placement, so a check of
# an earlier database leaves them out and says so.
if {[info exists ::env(CHECK_CHAINS)] && !$::env(CHECK_CHAINS)} {
  puts "scan chains not judged before global placement"
  puts "$failures failed"
  exit [expr {$failures > 0}]
}

proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [trace::loads $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $iterm
      } elseif {[trace::is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

set chained {}
foreach {index clock} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set sinks [scan_sinks [$scan_in getNet]]
  set length 0
  set domains {}
  set faults {}
  while {[llength $sinks] == 1 && [string match *dbITerm* [lindex $sinks 0]]} {
    set flop [[lindex $sinks 0] getInst]
    if {[dict exists $chained $flop]} {
      lappend faults "loops at [$flop getName]"
      break
    }
    dict set chained $flop $index
    incr length
    dict set domains [trace::clock_port [$flop findITerm CLK]] 1
    set sinks [scan_sinks [[$flop findITerm QN] getNet]]
  }
  set ends [expr {[llength $sinks] == 1 && [string match *dbBTerm* [lindex $sinks 0]] \
    && [[lindex $sinks 0] getName] eq "scan_out\[$index\]"}]
  verdict [expr {$ends && $length > 0 && [dict keys $domains] eq $clock && ![llength $faults]}] \
    "chain $index: $length flops on [dict keys $domains] (target $clock)[expr {$ends ? "" : ", does not reach scan_out\[$index\]"}] $faults"
}

set unchained 0
set plain 0
set unenabled 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    if {![dict exists $chained $inst]} {
      incr unchained
    }
    set enable [trace::source [$inst findITerm SE]]
    if {![string match *dbBTerm* $enable] || [$enable getName] ne "scan_en"} {
      incr unenabled
    }
  }
  if {[string match DFFHQN* $name]} {
    incr plain
  }
}
verdict [expr {!$unchained && !$plain}] "every flop a scan flop on a chain ($plain plain flops, $unchained scan flops off the chains)"
verdict [expr {!$unenabled}] "every scan flop enabled from scan_en ($unenabled not)"

set stranded {}
dict for {flop index} $chained {
  set next [trace::second_stage $flop]
  if {$next eq ""} {
    continue
  }
  set sinks [scan_sinks [[$flop findITerm QN] getNet]]
  if {[llength $sinks] != 1 || ![string match *dbITerm* [lindex $sinks 0]] || [[lindex $sinks 0] getInst] ne $next} {
    lappend stranded [$flop getName]
  }
}
verdict [expr {![llength $stranded]}] \
  "synchronizer first stages followed by their second stage[expr {[llength $stranded] ? ", not [lrange $stranded 0 3]" : ""}]"

puts "$failures failed"
if {$failures} {
  exit 1
}
