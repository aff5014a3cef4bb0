# The M5 routing blockage and the placement blockage over the corner removed
# expect: ^FAIL  routing blockages over the keep-out
# expect: ^FAIL  placement blockage over the keep-out
set block [ord::get_db_block]

foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
