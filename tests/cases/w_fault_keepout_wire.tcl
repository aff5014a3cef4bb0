# A signal wire on M5 across the south-east corner
# expect: ^FAIL  no wire on M1 to M7 in the keep-out \(1 nets: m_axi_arvalid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set net [[$block findBTerm m_axi_arvalid] getNet]

set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMin] + 30 * $dbu}]
$encoder addPoint [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMin] + 5 * $dbu}]
$encoder end
