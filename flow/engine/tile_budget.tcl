# The tiles' Liberty checks each input against the tile's own registers,
# which leaves it slack past the port budget that the tile was signed off
# with. Each fiber and result request input is held to its budget here
# instead. A maximum delay to a clocked pin counts from the tile's clock pin,
# so the tile's mean sink latency plus the budget gives the limit, give or
# take the tile's setup time at the pin less the clock uncertainty.
set tile_latency [lindex $::env(SPGEMM_CLOCK_BLOCKS) 1]
set held 0
foreach inst [get_cells -filter "ref_name == $::env(SPGEMM_CLOCK_TRUNK_BLOCK)" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} continue
    set port [get_property $pin lib_pin_name]
    foreach {pattern budget} $::env(SPGEMM_TILE_INPUT_BUDGETS) {
      if {[string match $pattern $port]} {
        set_max_delay [expr {$tile_latency + $budget}] -to $pin
        incr held
        break
      }
    }
  }
}
utl::info FLW 965 "Held $held tile inputs to the port budget."
