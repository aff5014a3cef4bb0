# A signal net routed up through VIA78 onto M8, which carries supply alone
# expect: ^FAIL  no signal above M7 \(1 nets: tb_fill_valid\)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [[$block findBTerm tb_fill_valid] getNet]
set dbu [$block getDbUnitsPerMicron]

set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {100 * $dbu}]
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint [expr {40 * $dbu}] [expr {100 * $dbu}]
$encoder end
