# Hold of the engine's outputs at the neighbours' registers. The engine's
# constraints count port delays from its own reference register, near the
# mean of its registers (482.9 ps at SS in flat-5), while the neighbours
# clock their registers 595 ps after the clock pin at SS (the requirements'
# insertion delay), and at FF that figure scaled as the engine's own tree
# scales (the integration notes' assumption). Against them flat-5 read
# -56.4 ps of hold at SS and -77.8 ps at FF on s_axil_rdata. Each output in
# func mode is held here to the neighbours' clock at FF: a minimum delay to
# the port counts from the launching clock's pin with no latency at the
# capture, so the limit is the neighbours' latency itself, plus
# SPGEMM_NEIGHBOUR_HOLD_MARGIN. At SS the same limit lies below the
# neighbours' 595 ps, and the delay that the repair adds at FF grows by
# about half at SS. A limit below the port's own check is left out. The
# chains' outputs are held too: left out, scan_out[35] missed hold at the
# neighbours by 60.8 ps at FF (flat-6).
set neighbour_latency $::env(SPGEMM_NEIGHBOUR_LATENCY)
set outputs {}
set references {}
foreach port [get_ports -filter "direction == output"] {
  # a path end lives only until the next search, so each is read at once
  set required {}
  foreach corner {slow fast} {
    set path_end [lindex [find_timing_paths -to $port -path_delay min -corner $corner] 0]
    if {$path_end ne "" && [$path_end is_output_delay]} {
      lappend required [sta::time_sta_ui [$path_end data_required_time]]
    }
  }
  if {[llength $required] == 2} {
    lappend outputs $port {*}$required
  }
}
if {[llength $outputs] == 0} {
  utl::error FLW 970 "No output in func mode has a hold check."
}

# The clock uncertainty, as the required time of a minimum delay of 0
set probe [lindex $outputs 0]
set_min_delay 0 -to $probe
set uncertainty [sta::time_sta_ui [[lindex [find_timing_paths -to $probe -path_delay min -corner fast] 0] data_required_time]]
unset_path_exceptions -hold -to $probe

# The neighbours' latency at FF scales by the ratio of the ports' reference
# latencies at FF and SS; the largest ratio over the outputs serves all of
# them (0.637 for clk's outputs on final-engine-12, as flat timing's 0.635;
# s_axil_aclk's read 0.574).
set ratio 0
foreach {port slow fast} $outputs {
  set ratio [expr {max($ratio, ($fast - $uncertainty) / ($slow - $uncertainty))}]
}
set limit [expr {$neighbour_latency * $ratio + $::env(SPGEMM_NEIGHBOUR_HOLD_MARGIN)}]
set held 0
foreach {port slow fast} $outputs {
  if {$limit + $uncertainty <= $fast} continue
  set_min_delay [format %.1f $limit] -to $port
  incr held
}
utl::info FLW 971 [format "Held %d of %d outputs to the neighbours' hold at FF: %.1f ps from the clock pins (ratio %.3f)." \
  $held [expr {[llength $outputs] / 3}] $limit $ratio]
