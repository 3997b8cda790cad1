# Views of the tile for the engine, one corner per session: with several
# corners loaded, every view would get the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set out [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $::env(RESULTS_DIR)}]
file mkdir $out

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# write_timing_model counts the clock port's driver into every arc, so the
# views are written with no driving cells.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
unset -nocomplain ::env(SPGEMM_SCAN_ENABLE_FREE)
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SPGEMM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}

# The engine balances its own registers to the mean latency of the tile's
# sinks, which is written beside the views; the fast corner's mean holds the
# early edge of the tile's port budget (flow/engine/tile_budget.tcl).
if {$corner in {slow fast} && [string index $stage 0] >= 4} {
  set sinks [all_registers -clock_pins]
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]}]
  }
  set latency [open $out/$::env(DESIGN_NAME)_clock_latency[expr {$corner eq "slow" ? "" : "_$corner"}].txt w]
  puts $latency [format %.1f [expr {$total / [llength $sinks]}]]
  close $latency
}
