# A placement row run on into the south-east corner
# expect: ^FAIL  no row in the keep-out \(1 found\)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]

odb::dbRow_create $block extra_row $site [expr {[$die xMax] - 22 * $dbu}] [expr {[$die yMin] + 12 * $dbu}] \
  R0 HORIZONTAL 20 [$site getWidth]
