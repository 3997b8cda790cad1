# Last setup and slew misses on the routed engine, fixed without new wires:
# the cells on each failing path, and the drivers of pins over the slew
# limit, take the SLVT cell of the same size, which has the same footprint
# and pins. Timing and slew come from sign-off's parasitics and reports of
# the same layout (SPGEMM_ECO_SIGNOFF).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] .. common eco_paths.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_vt.odb

set ::clock_tree_built 1
read_spef -corner slow $::env(SPGEMM_ECO_SIGNOFF)/parasitics/SS.spef
read_spef -corner fast $::env(SPGEMM_ECO_SIGNOFF)/parasitics/FF.spef
read_sdc $::env(SPGEMM_SDC)
set_propagated_clock [all_clocks]

proc vt_report {label} {
  utl::info FLW 981 [format "VT swap %s: setup %.1f ps (slow), hold %.1f ps (slow) %.1f ps (fast)." $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

proc vt_swap {inst} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} faster]} {
    return 0
  }
  set cells [get_lib_cells -quiet */$faster]
  if {[llength $cells] == 0} {
    return 0
  }
  utl::info FLW 983 "VT swap: [get_full_name $inst] $name to $faster."
  replace_cell $inst [lindex $cells 0]
  return 1
}

vt_report "before"
set swapped 0

# cells of the data path of every endpoint under the margin, the worst path
# of each; then the paths again, since the next worst path of an endpoint
# may now be under the margin (final-engine-18's keep check took four
# rounds, one run of this stage each, on the same parasitics), until a
# round swaps nothing or SPGEMM_ECO_VT_ROUNDS rounds have run
set rounds [expr {[info exists ::env(SPGEMM_ECO_VT_ROUNDS)] ? $::env(SPGEMM_ECO_VT_ROUNDS) : 1}]
for {set round 0} {$round < $rounds} {incr round} {
  set before $swapped
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(SPGEMM_ECO_VT_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1]
  foreach path_end $paths {
    foreach pin [eco_data_path_pins $path_end] {
      if {[get_property $pin direction] ne "output"} continue
      incr swapped [vt_swap [get_cells -of_objects $pin]]
    }
  }
  if {$swapped == $before} break
  vt_report "after round [expr {$round + 1}]"
}

# the driver of each pin over the slew limit in sign-off's report
set report [open $::env(SPGEMM_ECO_SIGNOFF)/timing/func/SS/max_slew.rpt]
set drivers {}
foreach line [split [read $report] "\n"] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins $name]
  if {[get_property $pin direction] ne "output"} {
    set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
}
close $report
# the driver of each tile input over SPGEMM_TILE_INPUT_SLEW: sign-off reads
# no limit at those pins, since the tile's views carry none, while flat
# timing reads the slew at the tile's first cell against its own limit (on
# final-engine-19's extracted wires 40 tile inputs stood at 322 to 1,485 ps,
# most of them behind a BUFx2 to BUFx5 driving a tile above and one below
# the band)
if {[info exists ::env(SPGEMM_TILE_INPUT_SLEW)] && $::env(SPGEMM_TILE_INPUT_SLEW) ne ""} {
  set tile_pins 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == spgemm_tile" *] -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $::env(SPGEMM_TILE_INPUT_SLEW)} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin lib_pin_name] eq "clk"} continue
    incr tile_pins
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  utl::info FLW 998 "VT swap: $tile_pins tile inputs over $::env(SPGEMM_TILE_INPUT_SLEW) ps of slew."
}
foreach name [dict keys $drivers] {
  incr swapped [vt_swap [get_cells $name]]
}

vt_report "after"
utl::info FLW 982 "VT swap: $swapped cells."
# an unchanged database is not written, so that the finish does not run again
if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
