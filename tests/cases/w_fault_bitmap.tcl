# One bitmap macro of the east column mirrored, so its pins face the die edge
# rather than the group's channel
# expect: ^FAIL  bitmap columns about a channel .*\(3 facing east, 1 facing west\)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [$inst getOrient] in {R0 MX}} {
    set mirrored [dict get {R0 MY MX R180} [$inst getOrient]]
    set box [$inst getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient $mirrored
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    $inst setLocation [expr {$x + $left - [$box xMin]}] [expr {$y + $bottom - [$box yMin]}]
    $inst setPlacementStatus FIRM
    break
  }
}
