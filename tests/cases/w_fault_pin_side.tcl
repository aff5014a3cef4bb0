# A tile-buffer pin placed on the west edge instead of the north
# expect: ^FAIL  pins on their edges and layers \(1 off: tb_fill_valid
place_pin -pin_name tb_fill_valid -layer M4 -location {0.0 60.0} -force_to_die_boundary
