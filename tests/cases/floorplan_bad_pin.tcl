# eq_valid moved from the west edge to the north edge
set die [[ord::get_db_block] getDieArea]
set top [expr {double([$die yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
place_pin -pin_name eq_valid -layer M5 -location [list 20.028 $top] -pin_size {0.024 0.2} -force_to_die_boundary
