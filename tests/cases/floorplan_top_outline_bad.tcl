# One fault against the top's outline: the die widened by 14 um, which gives
# 89,472 um2 and an aspect ratio of 2.575:1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 14 * $dbu}] [$die yMax]]
