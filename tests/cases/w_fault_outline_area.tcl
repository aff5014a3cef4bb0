# The die grown at the top to 203.04 x 162.00 um, the grid width beside the
# phone part's outline turned, which is over the area goal
# expect: ^FAIL  outline 203\.04 x 162\.00 um
# expect: ^FAIL  die area 32892\.5 um2
# expect: ^FAIL  core margin 2\.16 to 2\.70 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(162.00 * $dbu)}]]
