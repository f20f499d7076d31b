# The core is sized for 52% utilization of the scan netlist, at a fixed height that fits the west macro column with room for the retire FIFO
# below it and the output queue above it.
set utilization 0.52
set rows 504
set margin 1.08

read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_height [expr {$rows * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set die_x [expr {$x1 + $margin}]
set die_y [expr {$y1 + $margin}]

puts [format "core size: %d scan flops, cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $flops $cell_area $macro_area $core_width $core_height]

set out [open $::env(WORK_HOME)/core.mk w]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_x $die_y]
close $out
