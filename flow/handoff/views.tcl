# Hand-off views of one level at one corner, in a session with that corner
# alone: with several corners loaded, the fast view would get the slow
# clock-to-output and hide hold at the next level up. The engine's Liberty
# comes from flow/handoff/engine_liberty.tcl, and its session here writes
# the LEF and the latency alone.
set corner $::env(HANDOFF_CORNER)

# The engine reads the hand-off's own tile view of the same corner in place
# of the one that the engine's flow was built against.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match spgemm_tile_*.lib [file tail $lib]]} continue
  read_liberty $lib
}
if {[info exists ::env(HANDOFF_TILE_LIB)]} {
  read_liberty $::env(HANDOFF_TILE_LIB)
}
read_db $::env(HANDOFF_ODB)

# write_timing_model counts the clock port's driver into every arc, so the
# views are written with no driving cells. The SDC's drivers are kept aside
# for the latency below.
rename set_driving_cell set_driving_cell_sdc
set drivers {}
proc set_driving_cell {args} {
  lappend ::drivers $args
}
unset -nocomplain ::env(SPGEMM_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(SPGEMM_SDC)

# The parasitics are read after the constraints. The SDC times the design
# to find its reference pins, and OpenSTA keeps the reduced parasitics of the
# first timing after read_spef with the SDC's output loads in them, so the
# clock-to-output of every arc would carry those loads (8.6 ps on the tile's
# outputs at SS) although write_timing_model sets them aside.
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if {[info exists ::env(HANDOFF_LIB)]} {
  file mkdir [file dirname $::env(HANDOFF_LIB)]
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(HANDOFF_LIB)
}
if {[info exists ::env(HANDOFF_LEF)]} {
  file mkdir [file dirname $::env(HANDOFF_LEF)]
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# mean clock arrival at the level's own registers, macros left out, with
# the SDC's drivers as the flat timing has them
if {[info exists ::env(HANDOFF_LATENCY)]} {
  foreach arguments $drivers {
    set_driving_cell_sdc {*}$arguments
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set total 0.0
  set pins [dict get $latencies clk]
  dict for {pin corners} $pins {
    set total [expr {$total + [lindex [dict values $corners] 0]}]
  }
  set mean [sta::time_sta_ui [expr {$total / [dict size $pins]}]]
  set channel [open $::env(HANDOFF_LATENCY) w]
  puts $channel [format "%.1f %d" $mean [dict size $pins]]
  close $channel
  puts "mean clock arrival at [dict size $pins] register clock pins on clk: [format %.1f $mean] ps"
}
