# Every pin is on the north edge, which faces the band. The fiber beat
# enters over the west and east parts, where the fill units stand, and the
# result pull, status, reset and clock sit over the output writer between
# the result banks. The clock is at the middle of the edge.
source [file join [file dirname [info script]] plan.tcl]

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc spread {names from to} {
  lassign [die_box] x0 y0 x1 y1
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y1] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

lassign [die_box] x0 y0 x1 y1
lassign [result_bank_spans] west_bank east_bank
set corner 1.0
set clearance $::env(MACRO_ROWS_HALO_X)

set west [concat \
  [bits fib_data 0 63] scan_in\[0\] scan_out\[0\] [bits fib_data 64 127] \
  fib_valid fib_first fib_end fib_close fib_operand fib_last fib_keep_error \
  [bits fib_pair_valid 0 7] [bits fib_rows 0 4] [bits fib_cols 0 4] \
  scan_in\[1\] scan_out\[1\]]
spread $west [expr {$x0 + $corner}] [expr {[lindex $west_bank 0] - $clearance}]

set middle_west [concat ld_credit sts_computing sts_loading sts_result_held [bits sts_products 0 2] \
  sts_short sts_order sts_capacity res_ready res_request res_valid res_last res_error [bits res_data 0 7]]
set middle_east [concat [bits res_data 8 31] rst_n scan_en]
set middle [expr {([lindex $west_bank 1] + [lindex $east_bank 0]) / 2}]
spread $middle_west [lindex $west_bank 1] $middle
place_pin -pin_name clk -layer M5 -location [list $middle $y1] -pin_size {0.024 0.192} -force_to_die_boundary
spread $middle_east $middle [lindex $east_bank 0]

set east [concat \
  scan_in\[2\] scan_out\[2\] [bits fib_k_dim 0 16] [bits fib_data 128 191] \
  scan_in\[3\] scan_out\[3\] [bits fib_data 192 255]]
spread $east [expr {[lindex $east_bank 1] + $clearance}] [expr {$x1 - $corner}]
