# ECO on the routed database, at the end of the route stage (hook after
# detailed routing). The design is timed again with the SDC as the flow reads
# it after the tree and with parasitics extracted from the routed wires, at
# both corners. Where hold misses the margin, or setup misses, the timing
# repair runs once more, with every cell that was already placed locked, so
# that only the cells it adds or resizes move; then the signal wires are
# destroyed and routed again along the guides of the incremental global
# route. The database before the ECO stays beside the result as
# 5_2_route_before_eco.odb.
#
# SPGEMM_ECO_HOLD_MARGIN (ps) turns the stage on.

proc eco_slacks {} {
  set figures {}
  foreach corner {slow fast} {
    foreach side {-max -min} {
      lappend figures [sta::worst_slack -corner $corner $side]
    }
  }
  return $figures
}

proc eco_report {label} {
  lassign [eco_slacks] slow_setup slow_hold fast_setup fast_hold
  utl::info FLW 961 [format "ECO %s: setup %.1f ps (slow) %.1f ps (fast), hold %.1f ps (slow) %.1f ps (fast)." \
    $label $slow_setup $fast_setup $slow_hold $fast_hold]
  return [list [expr {min($slow_setup, $fast_setup)}] [expr {min($slow_hold, $fast_hold)}]]
}

proc eco_extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc eco_route {} {
  set margin $::env(SPGEMM_ECO_HOLD_MARGIN)
  set block [ord::get_db_block]
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

  set ::clock_tree_built 1
  read_sdc $::env(SPGEMM_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  eco_extract
  lassign [eco_report "before"] setup hold
  if {$hold >= $margin && $setup >= 0} {
    utl::info FLW 962 "ECO: nothing to repair."
    return
  }

  # cells before the repair, and their masters; placed cells are locked for
  # the repair and its legalization, so that only new cells move
  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
  unset_dont_use $delay_cells
  set sides [list -hold -hold_margin $margin]
  if {$setup < 0} {
    set sides [list -setup -setup_margin 0 {*}$sides]
  }
  repair_timing {*}$sides -skip_gate_cloning -skip_pin_swap -verbose
  set_dont_use $delay_cells
  # A resized cell stays locked in place with its larger footprint, which at
  # final-engine-7 overlapped its neighbours in 7 places: the legalization
  # moves resized cells as well as new ones.
  foreach inst $locked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every signal net loses its wires and is routed again along the updated
  # guides. Routing only the changed nets on the routed tile left 3,961 nets
  # with broken connections in the router's check and crashed it. The
  # other nets keep their global routes.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    incr changed
  }
  source [file join [file dirname [info script]] signal_wires.tcl]
  set destroyed [destroy_signal_wires $block]
  utl::info FLW 963 "ECO: $changed cells added or resized; wires of $destroyed nets removed, to be routed again."
  global_route -end_incremental
  detailed_route {*}$::all_args

  eco_extract
  eco_report "after"
}

if {[info exists ::env(SPGEMM_ECO_HOLD_MARGIN)]} {
  eco_route
}
