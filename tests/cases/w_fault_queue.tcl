# One prefetch queue macro moved under the spill channel, in its buses' path,
# and the other to the north-east corner, above the staging row
# expect: ^FAIL  no macro across a staging channel \(1 found: .*queue\D*1
# expect: ^FAIL  .*queue\D*0.* at .*prefetch queue, south of the staging row, level with the bitmap group
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [regexp {spill.*stage0} [$inst getName]]} {
    set channel_west [[$inst getBBox] xMax]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  if {[regexp {queue\D*1} [$inst getName]]} {
    $inst setLocation [expr {$channel_west + 2 * $dbu}] [$box yMin]
  } else {
    $inst setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 3 * $dbu - [$box getDY]}]
  }
  $inst setPlacementStatus FIRM
}
