# Metal fill on M3 inside the south-east corner
# expect: ^FAIL  no fill on M1 to M7 in the keep-out \(1 found\)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

odb::dbFill_create $block 0 0 [[ord::get_db_tech] findLayer M3] \
  [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMin] + 18 * $dbu}] \
  [expr {[$die xMax] - 18 * $dbu}] [expr {[$die yMin] + 20 * $dbu}]
