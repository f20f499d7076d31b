# One fault against the keep-out: its placement blockage and its M1 to M4
# obstructions moved to the north-west corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set shift [expr {[$die xMax] - [$die xMin] - 20 * $dbu}]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    odb::dbBlockage_create $block [expr {[$box xMin] - $shift}] [$box yMin] [expr {[$box xMax] - $shift}] [$box yMax]
    odb::dbBlockage_destroy $blockage
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] - $shift}] [$box yMin] \
      [expr {[$box xMax] - $shift}] [$box yMax]
    odb::dbObstruction_destroy $obstruction
  }
}
