# An AXI pin moved up the east edge into the keep-out
# expect: ^FAIL  no pin on M1 to M7 in the keep-out
# expect: ^FAIL  pins on their edges and layers
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

place_pin -pin_name m_axi_arvalid -layer M6 -location [list $width [expr {$height - 10.0}]] -force_to_die_boundary
