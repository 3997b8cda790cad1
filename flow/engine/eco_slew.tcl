# Slew misses that the SLVT swap leaves on the routed engine, mended with
# repeaters along the routed wires. In final-engine-16 sign-off read 6 input
# pins over the 0.32 ns limit at SS (worst 0.539 ns at wire3266/A): the
# ECO's repeaters of scan outputs had been placed on a Steiner estimate of
# about 150 um, and the router took each wire 265 to 280 um round a lower
# tile, through a channel on M2 and M3 (8.7 kOhm extracted). Sign-off's
# reports of the same layout (SPGEMM_ECO_SIGNOFF) name the pins;
# slew_repeaters.py follows each net's routed wire from its driver to the
# pin and gives a repeater every SPGEMM_ECO_SLEW_STEP um of it. An output pin
# over the limit gets a stronger cell of the same function. The new and
# resized cells are legalized with every other cell locked, and only the
# nets that they split or join lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] .. common signal_wires.tcl]
source [file join [file dirname [info script]] .. common eco_guides.tcl]
set block [ord::get_db_block]

set reports {}
foreach corner {SS FF} {
  set report $::env(SPGEMM_ECO_SIGNOFF)/timing/func/$corner/max_slew.rpt
  if {![file readable $report]} {
    error "slew ECO: no sign-off slew report $report"
  }
  lappend reports --report $report
}
set def $::env(RESULTS_DIR)/5_2_route_slew.def
set plan $::env(REPORTS_DIR)/eco_slew_repeaters.txt
write_def $def
exec python3 [file join [file dirname [info script]] slew_repeaters.py] --def $def {*}$reports \
  --step $::env(SPGEMM_ECO_SLEW_STEP) --out $plan >@ stdout
file delete $def
set channel [open $plan]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $lines] == 0 || [lindex $lines 0] eq ""} {
  utl::info FLW 991 "Slew ECO: no pin over the limit."
  return
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_slew.odb

# the next stronger cell of the same function and threshold voltage
proc slew_stronger {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[0-9]*)x([0-9]+)(f?)_(ASAP7_75t_\w+)$} $master -> function size fast vt]} {
    error "slew ECO: no stronger cell for $master"
  }
  foreach stronger {3 4 5 6 8 10 12 16} {
    if {$stronger <= $size} continue
    foreach suffix {f ""} {
      set cell [get_lib_cells -quiet */${function}x$stronger${suffix}_$vt]
      if {[llength $cell] > 0} {
        return [lindex $cell 0]
      }
    }
  }
  error "slew ECO: no stronger cell for $master"
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
set changed_nets {}
set added 0
set cell [lindex [get_lib_cells */$::env(SPGEMM_ECO_SLEW_CELL)] 0]
foreach line $lines {
  set pin [lindex $line 0]
  set net [lindex $line 1]
  lappend changed_nets $net
  if {[lindex $line 2] eq "upsize"} {
    set inst [$block findInst [file dirname $pin]]
    set stronger [slew_stronger $inst]
    utl::info FLW 992 "Slew ECO: [$inst getName] [[$inst getMaster] getName] to [get_name $stronger]."
    replace_cell [get_cells [$inst getName]] $stronger
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
        lappend changed_nets [[$term getNet] getName]
      }
    }
    continue
  }
  # repeaters from the pin back towards the driver
  set load $pin
  set positions [lrange $line 3 end]
  for {set i [expr {[llength $positions] - 2}]} {$i >= 0} {incr i -2} {
    incr added
    set name eco_slew_$added
    insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $load] \
      -location [lrange $positions $i [expr {$i + 1}]] -buffer_name $name -net_name ${name}_net
    # the new buffer drives the load (the command may number the name)
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $load]] -filter "direction == output"]
    set buffer [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    foreach term {A Y} {
      lappend changed_nets [[[$buffer findITerm $term] getNet] getName]
    }
    set load [$buffer getName]/A
  }
  utl::info FLW 993 "Slew ECO: $pin, [lindex $line 2] um of wire, [expr {[llength $positions] / 2}] repeaters."
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set destroyed 0
foreach net [lsort -unique $changed_nets] {
  set net [$block findNet $net]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 994 "Slew ECO: $added repeaters; wires of $destroyed nets removed, to be routed again."
set arguments [list -end_incremental]
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  lappend arguments -resistance_aware
}
global_route {*}$arguments
eco_release_rules "Slew ECO"
detailed_route {*}[route_stage_arguments]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_slew.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
