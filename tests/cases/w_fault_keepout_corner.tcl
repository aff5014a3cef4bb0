# The keep-out's blockages put at the phone part's north-east corner, and a
# scan flop left in the south-east corner
# expect: ^FAIL  no cell in the keep-out \(1 found
# expect: ^FAIL  routing blockages over the keep-out on M1 to M7 \(\)
# expect: ^FAIL  placement blockage over the keep-out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set size [expr {24 * $dbu}]
set north [expr {[$die dy] - $size}]

proc in_corner {box} {
  global die size
  expr {[$box xMin] <= [$die xMax] - $size && [$box yMin] <= [$die yMin]
        && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMin] + $size}
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {![in_corner $box]} continue
  odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $north}] \
    [$box xMax] [expr {[$box yMax] + $north}]
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![in_corner $box]} continue
  odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] + $north}] [$box xMax] [expr {[$box yMax] + $north}]
  odb::dbBlockage_destroy $blockage
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - 10 * $dbu}] [expr {[$die yMin] + 10 * $dbu}]
    break
  }
}
