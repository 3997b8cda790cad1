# The tiles' Liberty checks each input against the tile's own registers,
# which leaves it slack past the port budget that the tile was signed off
# with. Each fiber and result request input is held to its budget here
# instead, on both edges: at the slow corner it arrives at most its budget
# after the tile's mean sink latency, and at the fast corner not before that
# mean (SPGEMM_TILE_EARLY_BUDGETS), both counted from the tile's clock pin.
#
# A path delay to a pin with a timing check keeps the check's library time
# and the clock uncertainty: on final-engine-12 fib_k_dim of g_tile[3] had a
# setup time of -94.3 ps, which let its maximum delay pass 64 ps past the
# budget while flat timing read 470.7 ps against 450. So each limit is set
# from the pin's own check: the check's required time, moved to the budget.
# SPGEMM_TILE_BUDGET_MARGIN (late, early; ps) covers the wire inside the
# tile from its pin to the first cell, which flat timing counts (7.1 ps on
# that pin).
# The tiles' inputs also take no more slew than the tile's own cells allow:
# the tile's Liberty carries no limit there, and in flat timing of
# final-engine-12 914 tile input pins read up to 602.6 ps at SS against
# 320 ps (fib_data[72] of g_tile[3]: one BUFx4 over 56.8 fF of wire to four
# tiles). A limit on the design reaches the tiles' pins too. Without
# SPGEMM_TILE_INPUT_SLEW it is the kit's cell limit of 320 ps.
set_max_transition [expr {[info exists ::env(SPGEMM_TILE_INPUT_SLEW)] ? $::env(SPGEMM_TILE_INPUT_SLEW) : 320}] [current_design]
set tile_latency [lindex $::env(SPGEMM_CLOCK_BLOCKS) 1]
set tile_latency_fast $::env(SPGEMM_TILE_LATENCY_FAST)
if {$tile_latency_fast eq ""} {
  utl::error FLW 969 "The tile's mean sink latency at the fast corner is missing from its views."
}
lassign $::env(SPGEMM_TILE_BUDGET_MARGIN) late_margin early_margin
set period [get_property [get_clocks clk] period]

proc tile_budget_of {port budgets} {
  foreach {pattern budget} $budgets {
    if {[string match $pattern $port]} {
      return $budget
    }
  }
  return ""
}

# the required time and the clock arrival of the pin's own check, or nothing
proc tile_pin_check {pin side corner} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
  if {$path_end eq "" || ![$path_end is_check]} {
    return {}
  }
  return [list [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end target_clk_delay]]]
}

# Each pin's own check first, at the corner of its edge, before any limit
set late {}
set early {}
foreach inst [get_cells -filter "ref_name == $::env(SPGEMM_CLOCK_TRUNK_BLOCK)" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "input"} continue
    set port [get_property $pin lib_pin_name]
    set budget [tile_budget_of $port $::env(SPGEMM_TILE_INPUT_BUDGETS)]
    set check [expr {$budget eq "" ? {} : [tile_pin_check $pin max slow]}]
    if {[llength $check] == 2} {
      lassign $check required clock
      set limit [expr {$period - ($required - ($clock + $tile_latency + $budget - $late_margin))}]
      if {$limit < $period} {
        lappend late $pin $limit
      }
    }
    set budget [tile_budget_of $port $::env(SPGEMM_TILE_EARLY_BUDGETS)]
    set check [expr {$budget eq "" ? {} : [tile_pin_check $pin min fast]}]
    if {[llength $check] == 2} {
      lassign $check required clock
      set limit [expr {$clock + $tile_latency_fast + $budget + $early_margin - $required}]
      if {$limit > 0} {
        lappend early $pin $limit
      }
    }
  }
}

# A limit that only loosens the pin's own check is left out.
foreach {pin limit} $late {
  set_max_delay [format %.1f $limit] -to $pin
}
foreach {pin limit} $early {
  set_min_delay [format %.1f $limit] -to $pin
}
utl::info FLW 965 [format "Held %d tile inputs to the late edge of the port budget and %d to the early edge." \
  [expr {[llength $late] / 2}] [expr {[llength $early] / 2}]]
