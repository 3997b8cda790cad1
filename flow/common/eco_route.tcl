# ECO on the routed database, at the end of the route stage (hook after
# detailed routing), or as a stage of its own on the database that the route
# stage kept from before its ECO (SPGEMM_ECO_SOURCE names it; the result is
# written as 5_2_route.odb). Parasitics are extracted from the routed wires
# at both corners first, and the SDC as the flow reads it after the tree is
# read after them, so that the port budgets' reference register is chosen on
# the extracted clock arrivals; SPGEMM_ECO_BLOCK_BUDGET then adds the limits
# that hold a hardened block's inputs to its port budget. Slew and
# capacitance misses are repaired first. With
# SPGEMM_ECO_CLOCK_WINDOW set, balancing
# delay that the routed clock wires made too long is taken out
# (eco_clock.tcl); the merged clock nets are then routed in detail and the
# whole block extracted again. Where hold misses the margin,
# or setup misses, the timing repair runs once more, with every cell that was
# already placed locked, so that only the cells it adds or resizes move; then
# the signal wires are destroyed and routed again along the guides of the
# incremental global route; with SPGEMM_ECO_DETOUR_RATIO set, a net whose
# guides run far round is guided over its pins' box instead
# (eco_guides.tcl). The database before the ECO stays beside the
# result as 5_2_route_before_eco.odb.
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

proc eco_electrical {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc eco_extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_spef
}

proc eco_read_spef {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
  }
}

# The incremental global routes of the ECO. Each call of global_route sets
# its iterations, congestion and resistance flags anew. final-engine-14's
# last incremental route ran 110 minutes in the maze stage before it was
# stopped: the iterations are capped and what overflow is left goes to the
# detailed router, which reports it. The clock nets that the trim merges are
# routed again here, so the layers' resistance is weighed as in the global
# routing stage.
proc eco_end_incremental {label} {
  set arguments [list -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt]
  if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    lappend arguments -resistance_aware
  }
  global_route {*}$arguments
  if {[info exists ::env(SPGEMM_ECO_DETOUR_RATIO)] && $::env(SPGEMM_ECO_DETOUR_RATIO) ne ""} {
    source [file join [file dirname [info script]] eco_guides.tcl]
    eco_mend_detours $label
  }
}

proc eco_route {} {
  set margin $::env(SPGEMM_ECO_HOLD_MARGIN)
  set block [ord::get_db_block]
  if {![info exists ::env(SPGEMM_ECO_SOURCE)]} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
  }

  set ::clock_tree_built 1
  define_process_corner -ext_model_index 0 X
  eco_extract
  read_sdc $::env(SPGEMM_SDC)
  set_propagated_clock [all_clocks]
  lassign [eco_report "before"] setup hold
  if {[info exists ::env(SPGEMM_ECO_BLOCK_BUDGET)]} {
    source $::env(SPGEMM_ECO_BLOCK_BUDGET)
    lassign [eco_report "before, with the block budgets"] budget_setup hold
    # A miss far past the 100 ps that flat timing showed means the limits
    # are wrong, not the wires: the repair would then chase them for hours.
    if {$budget_setup < -250} {
      utl::warn FLW 966 [format "ECO: block budgets read %.1f ps; not held." $budget_setup]
      read_sdc $::env(SPGEMM_SDC)
      set_propagated_clock [all_clocks]
    } else {
      set setup $budget_setup
    }
  }
  # SPGEMM_ECO_PORT_HOLD adds the limits that hold the outputs at the
  # neighbours' registers.
  if {[info exists ::env(SPGEMM_ECO_PORT_HOLD)]} {
    source $::env(SPGEMM_ECO_PORT_HOLD)
    lassign [eco_report "with the neighbours' hold"] setup hold
  }

  global_route -start_incremental
  set trimmed 0
  if {[info exists ::env(SPGEMM_ECO_CLOCK_WINDOW)]} {
    source [file join [file dirname [info script]] eco_clock.tcl]
    set late [expr {[info exists ::env(SPGEMM_CLOCK_LATE_SINKS)] ? $::env(SPGEMM_CLOCK_LATE_SINKS) : {}}]
    set trimmed [eco_clock_trim $::env(SPGEMM_ECO_CLOCK_WINDOW) $late]
  }
  if {$trimmed > 0} {
    # The merged clock nets are routed in detail and extracted before the
    # repair: timed on global routing's estimate, final-engine-10's input
    # clock gate feed read 4.8 fF against 24.2 fF routed, and hold at FF
    # came out -53.8 ps after a repair to +15. Nothing else has moved, so
    # the router lays only the nets without wires.
    eco_end_incremental trim
    detailed_route {*}$::all_args
    eco_extract
    lassign [eco_report "after the clock trim"] setup hold
    global_route -start_incremental
  } elseif {$hold >= $margin && $setup >= 0 && [eco_electrical] == 0} {
    global_route -end_incremental
    utl::info FLW 962 "ECO: nothing to repair."
    return
  }

  # The repairs read the extracted wires of the nets that they leave alone,
  # and each net that they create or reconnect is estimated by
  # SPGEMM_ECO_ESTIMATE (placement: Steiner trees on the layers' average RC;
  # global_routing: its incremental global route). Left unset, OpenROAD's
  # resizer times such nets on wire load models (EST-0027): in
  # final-engine-15, hold cells went onto the keep check's path with 32.6 ps
  # of setup lost, and BUFx2 repeaters drove 150 um of wire at 0.613 ns.
  if {[info exists ::env(SPGEMM_ECO_ESTIMATE)]} {
    est::set_parasitics_src $::env(SPGEMM_ECO_ESTIMATE)
    utl::info FLW 969 "ECO: nets that the repairs create or reconnect are estimated from $::env(SPGEMM_ECO_ESTIMATE)."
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

  # The route stage does not apply the flow's list of cells not to use, and
  # final-engine-10's repair took delay cells from it (HB4xp67 in RVT).
  set_dont_use $::env(DONT_USE_CELLS)
  # Clock gates that the tree copied joined the scan enable's nets after the
  # last repair of slew, and the route stage repairs none: final-engine-10's
  # sign-off read 0.460 ns at two clock gates' SE pins against 0.32.
  set misses [eco_electrical]
  if {$misses > 0} {
    utl::info FLW 967 "ECO: $misses slew and capacitance misses on the extracted wires; repairing them."
    repair_design_helper
  }
  set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
  unset_dont_use $delay_cells
  set sides [list -hold -hold_margin $margin]
  if {$setup < 0} {
    set sides [list -setup -setup_margin 0 {*}$sides]
  }
  repair_timing {*}$sides -skip_gate_cloning -skip_pin_swap -verbose
  set_dont_use $delay_cells
  # The hold buffers load the nets they join: after final-engine-12's ECO a
  # BUFx2 that fed a port buffer 38 um away read 0.358 ns of slew at
  # sign-off against 0.32. Slew is repaired again before the wires are laid,
  # with the flow's margin, which also finds the pins near the limit.
  utl::info FLW 968 "ECO: [eco_electrical] slew and capacitance misses after the timing repair; repairing with the margin."
  repair_design_helper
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
  eco_end_incremental repair
  detailed_route {*}$::all_args
}

# The extraction drops the router's patches (final-engine-10 wrote its
# database after it and sign-off found 17,033 Min_Area markers on M2), so
# the routed result is timed only after it has been written.
proc eco_after {} {
  eco_extract
  eco_report "after"
}

if {[info exists ::env(SPGEMM_ECO_SOURCE)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design [file tail $::env(SPGEMM_ECO_SOURCE)] 5_1_grt.sdc
  source [file join [file dirname [info script]] signal_wires.tcl]
  set ::all_args [route_stage_arguments]
  eco_route
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  eco_after
} elseif {[info exists ::env(SPGEMM_ECO_HOLD_MARGIN)]} {
  eco_route
}
