# The scan_out pins of chains 7 and 8 crossed
# expect: ^FAIL  every chain ends on its scan_out pin \(2 do not: 7, 8\)
set block [ord::get_db_block]

proc port_driver {name} {
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}
set seven [port_driver "scan_out\[7\]"]
set eight [port_driver "scan_out\[8\]"]
set seven_net [$seven getNet]
set eight_net [$eight getNet]

$seven disconnect
$eight disconnect
$seven connect $eight_net
$eight connect $seven_net
