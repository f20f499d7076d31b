# Four faults, each against one floorplan target: a retire pin on the north
# edge, bank 2 turned so that its pins face the east edge, signal routing
# allowed up to M7, and a fifth counter bank in the starting floorplan, which
# lifts its utilization to about 55%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

place_pin -pin_name retire_valid -layer M5 -pin_size {0.024 0.4} \
  -location [list [expr {double([$die xMax]) / $dbu / 2}] [expr {double([$die yMax]) / $dbu - 0.2}]]

foreach inst [$block getInsts] {
  if {[string match {*g_bank*2*.u_ram.u_ram} [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
  }
}

set ::env(MAX_ROUTING_LAYER) M7

set bank [lindex [$starting getInsts] 0]
foreach inst [$starting getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set bank $inst
  }
}
odb::dbInst_create $starting [$bank getMaster] extra_bank
