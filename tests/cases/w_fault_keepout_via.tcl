# A VDD via from the M8 strap down to M7 inside the south-east corner
# expect: ^FAIL  no via onto M1 to M7 in the keep-out \(1 nets: VDD\)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set swire [lindex [[$block findNet VDD] getSWires] 0]

odb::dbSBox_create $swire [[ord::get_db_tech] findVia VIA78] \
  [expr {[$die xMax] - 12 * $dbu}] [expr {[$die yMin] + 12 * $dbu}] STRIPE
