# A copy of a placed tile with one pin moved from the north edge to the west
# edge, which the floorplan check must refuse.
read_db $::env(MOVE_PIN_ODB)
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {fib_data[0]} -layer M4 -location [list [ord::dbu_to_microns [$die xMin]] 20.0] -pin_size {0.192 0.024} -force_to_die_boundary
write_db $::env(MOVE_PIN_COPY)
