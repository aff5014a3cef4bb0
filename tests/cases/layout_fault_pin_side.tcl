# A tile-buffer pin placed on the south edge instead of the west
# expect: ^FAIL  pins on their edges and layers \(1 off: tb_fill_valid
place_pin -pin_name tb_fill_valid -layer M5 -location {60.0 0.0} -force_to_die_boundary
