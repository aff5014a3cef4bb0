# The spill and fill pairs swapped, each macro taking the place and
# orientation of its twin in the other pair
# expect: ^FAIL  staging macros in one row .*spill pair west of the fill pair
# expect: ^FAIL  spill channel .* west of the centre
# expect: ^FAIL  fill channel .* east of the centre
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"
      && [regexp {(spill|fill).*stage([01])} [$inst getName] -> pair stage]} {
    set stage_macro($pair$stage) $inst
    set stage_place($pair$stage) [list [$inst getOrient] {*}[$inst getLocation]]
  }
}
foreach {from to} {spill0 fill0 spill1 fill1 fill0 spill0 fill1 spill1} {
  lassign $stage_place($to) orient x y
  $stage_macro($from) setPlacementStatus PLACED
  $stage_macro($from) setOrient $orient
  $stage_macro($from) setLocation $x $y
  $stage_macro($from) setPlacementStatus FIRM
}
