# Views of the tile for the engine, one corner per session: with several
# corners loaded, every view would get the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]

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
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
