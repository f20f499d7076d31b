set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

set partitions {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    te_part { lappend partitions [$inst getName] }
    fakeram_256x128 { lappend banks [$inst getName] }
  }
}
set partitions [lsort -dictionary $partitions]
set banks [lsort -dictionary $banks]
if {[llength $partitions] != 4 || [llength $banks] != 4} {
  error "expected four partitions and four staging banks, found $partitions $banks"
}

set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]

# partitions
# Partitions 0 and 1 stand west of the central block and 2 and 3 east of it,
# 10 um apart, above a 6 um strip that holds the retire and hart clock port
# buffers. Block origins sit on a grid of 0.432 um across and 2.16 um up, on
# which the sites, the rows and the M2 to M5 tracks of both levels coincide.
set step_x 0.432
set step_y 2.16
set channel 10.0
set y [expr {ceil(($core_y0 + 6.0) / $step_y) * $step_y}]
set x0 [expr {ceil($core_x0 / $step_x) * $step_x}]
set x1 [expr {ceil(($x0 + $part_width + $channel) / $step_x) * $step_x}]
set x3 [expr {floor(($core_x1 - $part_width) / $step_x) * $step_x}]
set x2 [expr {floor(($x3 - $channel - $part_width) / $step_x) * $step_x}]
set part_x [list $x0 $x1 $x2 $x3]
foreach name $partitions x $part_x {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# staging banks
# The central block keeps a channel to each neighbour. Its four banks stand at
# its south in two pairs, each centred in its half of the block, whose pins
# face each other across a 16 um channel for the pin escapes and the data
# registers next to them.
set centre_x0 [expr {$x1 + $part_width + $channel}]
set centre_x1 [expr {$x2 - $channel}]
set half [expr {($centre_x1 - $centre_x0) / 2}]
set pair_channel 16.0
foreach pair {0 1} {
  set middle [expr {$centre_x0 + ($pair + 0.5) * $half}]
  set left [expr {floor(($middle - $pair_channel / 2 - $bank_width) / $step_x) * $step_x}]
  set right [expr {ceil(($middle + $pair_channel / 2) / $step_x) * $step_x}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $left $y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $right $y] -orientation R0
}

# keep-out
# The cluster's process and thermal monitor sits under the north-east corner.
# It takes no cells and no wiring on M1 to M4.
set keep_out 20.0
set x0 [expr {int(($die_x1 - $keep_out) * $dbu)}]
set y0 [expr {int(($die_y1 - $keep_out) * $dbu)}]
set x1 [$die xMax]
set y1 [$die yMax]
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}

# Rows are cut short at the keep-out, so that no tap, end cap or rail enters it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box xMax] <= $x0} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set sites [expr {($x0 - $row_x) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

# north strip
# The AXI and debug port registers are held to a 20 um strip under their pins
# over the centre, because the AXI outputs leave only 466 ps after the clock.
source $::env(PROJECT)/flow/scripts/trace.tcl
set strip [odb::dbRegion_create $block north_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [expr {int($centre_x0 * $dbu)}] [expr {int(($die_y1 - 20.0) * $dbu)}] \
  [expr {int($centre_x1 * $dbu)}] [$core yMax]
set port_registers [odb::dbGroup_create $strip north_strip]
set members {}
foreach bterm [$block getBTerms] {
  if {![string match {axi_*} [$bterm getName]] && ![string match {dbg_*} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set from [trace::net_source $net]
    if {[string match *dbInst* $from]} {
      dict set members $from 1
    }
  } else {
    foreach iterm [trace::loads $net] {
      if {[trace::is_register [$iterm getInst]]} {
        dict set members [$iterm getInst] 1
      }
    }
  }
}
foreach inst [dict keys $members] {
  $port_registers addInst $inst
}
puts "north strip: [dict size $members] port registers"
