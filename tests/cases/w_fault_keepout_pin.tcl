# An AXI pin moved east along the south edge into the keep-out
# expect: ^FAIL  no pin on M1 to M7 in the keep-out \(1 found: m_axi_arvalid\)
# expect: ^FAIL  pins on their edges and layers \(1 off: m_axi_arvalid
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

place_pin -pin_name m_axi_arvalid -layer M5 -location [list [expr {$width - 10.0}] 0.0] -force_to_die_boundary
