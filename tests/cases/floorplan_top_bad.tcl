# One fault against the top's channel target: partition 1 moved 4 um west,
# which leaves channels of about 6 and 14 um on its sides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_part1]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] - 4 * $dbu}] [$box yMin]
$inst setPlacementStatus FIRM
