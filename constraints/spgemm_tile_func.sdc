create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get 10% either way and
# their setup and hold checks both grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]

# Scan shift is off in functional mode. The implementation flow reads this
# file with scan_en free, so that hold repair also covers the shift paths.
if {![info exists ::env(SPGEMM_SCAN_ENABLE_FREE)]} {
  # functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free only for hold repair of the shift paths.
  # Their setup is timed in shift mode at 100 MHz.
  set_false_path -setup -from [get_ports scan_en]
}

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset and scan
set_input_delay {*}$outside -max 450 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# fiber beats from the distributor
# The budget was set at 450 ps for every input from estimates, and revised
# once from the first flat run with extracted parasitics (flat-1, the worst
# arrival over the eight placements at SS): fib_data arrived at 670.0 ps,
# fib_pair_valid at 563.1 ps and fib_close at 502.1 ps, since the
# distributor's registers in the band drive all eight tiles. These three
# now get the flat arrival and about 30 ps more; the tile's own path from
# these pins to its port registers is shorter by as much. Every other input
# stayed within 450 ps.
set_input_delay {*}$outside -max 450 [get_ports fib_*]
set_input_delay {*}$outside -max 700 [get_ports {fib_data[*]}]
set_input_delay {*}$outside -max 600 [get_ports {fib_pair_valid[*]}]
set_input_delay {*}$outside -max 540 [get_ports fib_close]
set_input_delay {*}$outside -min 0 [get_ports fib_*]

# load credits
set_output_delay {*}$outside -max 750 [get_ports ld_*]
set_output_delay {*}$outside -min 0 [get_ports ld_*]

# result pull
set_input_delay {*}$outside -max 450 [get_ports res_request]
set_input_delay {*}$outside -min 0 [get_ports res_request]
set_output_delay {*}$outside -max 750 [get_ports {res_ready res_valid res_data[*] res_last res_error}]
set_output_delay {*}$outside -min 0 [get_ports {res_ready res_valid res_data[*] res_last res_error}]

# status and event pulses
set_output_delay {*}$outside -max 750 [get_ports sts_*]
set_output_delay {*}$outside -min 0 [get_ports sts_*]
