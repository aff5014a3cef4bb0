# The die cut on the east side to 194.40 x 161.46 um, under the area goal
# but off the width-over-height ratio
# expect: ^FAIL  outline 194\.40 x 161\.46 um
# expect: ^FAIL  width over height 1\.2040
# expect: ^PASS  die area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + round(194.40 * $dbu)}] [$die yMax]]
