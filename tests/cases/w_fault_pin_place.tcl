# The TAP's tdo at the south end of the west edge, clk 10 um north of the
# centre and cmd_valid on M5, each on the right edge but in the wrong place
# expect: ^FAIL  pins on their edges and layers \(3 off: .*tdo at \(0\.0, 2[0-9]\.[0-9]\)
# expect: ^FAIL  pins on their edges and layers \(3 off: .*clk at
# expect: ^FAIL  pins on their edges and layers \(3 off: .*cmd_valid at .* on M5
set block [ord::get_db_block]
set height [expr {[[$block getDieArea] dy] / double([$block getDbUnitsPerMicron])}]

place_pin -pin_name tdo -layer M4 -location {0.0 20.0} -force_to_die_boundary
place_pin -pin_name clk -layer M4 -location [list 0.0 [expr {$height / 2 + 10.0}]] -force_to_die_boundary
place_pin -pin_name cmd_valid -layer M5 -location {0.0 40.0} -force_to_die_boundary
