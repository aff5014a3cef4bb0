# Every other RVT cell swapped to its SLVT twin, nearly half the cells against 25%
# expect: ^FAIL  SLVT
set block [ord::get_db_block]
set db [ord::get_db]
read_lef [string map {_R_1x _SL_1x} [lindex $::env(SC_LEFS) 0]]

set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_R $name] || [string match TAPCELL* $name]} continue
  set twin [$db findMaster [string map {_75t_R _75t_SL} $name]]
  if {$twin ne "NULL" && [incr count] % 2 == 0} {
    $inst swapMaster $twin
  }
}
