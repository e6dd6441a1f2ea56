# A spectrum stream pin moved from the north edge to the east edge
set die [[ord::get_db_block] getDieArea]
set x [expr {([$die xMax] - 400) / 1000.0}]
set y [expr {[$die yMax] / 2000.0}]
place_pin -pin_name spec_tvalid -layer Metal3 -location [list $x $y] -pin_size {0.8 0.24}
