# The fill pair placed as the spill pair is, not flipped about the x axis
# expect: ^FAIL  .*fill.*stage0.* MY at .*fill pair, west of its channel
# expect: ^FAIL  .*fill.*stage1.* R0 at .*fill pair, east of its channel
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  set name [$inst getName]
  if {[regexp {fill.*stage0} $name]} {
    set orient MY
  } elseif {[regexp {fill.*stage1} $name]} {
    set orient R0
  } else {
    continue
  }
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
  $inst setPlacementStatus FIRM
}
