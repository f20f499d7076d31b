set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set banks {}
set caches {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend banks [$inst getName] }
    fakeregfile_64x64 { lappend caches [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $caches] != 1} {
  error "expected four counter banks and one jump target cache, found $banks $caches"
}
set cache [lindex $caches 0]

proc height_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macro origins sit on a 2.16 um grid, which is both a row boundary and an M4
# track, so the pins on each macro's side edge line up with the router's tracks.
# Stacked macros are therefore up to one grid step apart.
set grid 2.16

# west column, south to north: bank 0, bank 1, jump target cache
# The macros' pins are on their west side, so MY turns them east, toward the pipeline.
set west_height [expr {[height_of [lindex $banks 0]] + [height_of [lindex $banks 1]] + [height_of $cache]}]
set y [expr {round(($core_y0 + $core_y1 - $west_height) / 2 / $grid) * $grid}]
set west_y $y
foreach name [list [lindex $banks 0] [lindex $banks 1] $cache] {
  place_macro -macro_name $name -location [list $core_x0 $y] -orientation MY
  set y [expr {ceil(($y + [height_of $name]) / $grid) * $grid}]
}

# east column, level with banks 0 and 1, pins already facing west
set site_width 0.054
set y $west_y
foreach name [lrange $banks 2 3] {
  set width [expr {double([[[$block findInst $name] getMaster] getWidth]) / $dbu}]
  set x [expr {$core_x0 + floor(($core_x1 - $core_x0 - $width) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {ceil(($y + [height_of $name]) / $grid) * $grid}]
}
