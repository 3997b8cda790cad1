# Hold misses that the route stage's repair left, mended on the routed engine
# by delay cells on each failing path's own branch. The route stage's
# repair_timing -hold puts its delay cells where the endpoint's paths meet;
# where one of those paths has no setup slack to give, it leaves the endpoint
# (RSZ-0064). On final-engine-18 the keep check's register
# (u_distributor.in_keep_error) kept -65.9 ps of hold at FF from
# s_axis_fiber_tkeep[8], while the path from s_axis_fiber_tkeep[30] through
# the shared gates had -2.45 ps of setup at SS.
#
# For the worst hold path under SPGEMM_ECO_HOLD_FIX_MARGIN (ps, at either
# corner), a delay cell goes in front of a load pin of the data path, after
# the launching register or the port's buffer, so that only the paths
# through that pin are delayed: the pin nearest the endpoint and the longest of
# SPGEMM_ECO_HOLD_CELLS_TRIED that leave setup through the pin the same
# margin at SS; then the next worst path, up to SPGEMM_ECO_HOLD_CELLS cells.
# Timing reads sign-off's parasitics of the
# same layout (SPGEMM_ECO_SIGNOFF); a net that an insertion splits loses its
# extracted wire, so the two halves are timed without wire until routed.
# The new cells are legalized with every other cell locked, the split nets
# lose their wires and get guides over their pins' box
# (flow/common/eco_guides.tcl), and the detailed router lays them. Where it
# stops on a pin without an access point (DRT-1231, on a net that was not
# touched, as the routed engine's ECO rounds have shown), that net's wires
# are removed too and the router runs again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_hold.odb
set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/eco_guides.tcl
source $common/eco_paths.tcl
source $common/signal_wires.tcl

set ::clock_tree_built 1
read_spef -corner slow $::env(SPGEMM_ECO_SIGNOFF)/parasitics/SS.spef
read_spef -corner fast $::env(SPGEMM_ECO_SIGNOFF)/parasitics/FF.spef
read_sdc $::env(SPGEMM_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin $::env(SPGEMM_ECO_HOLD_FIX_MARGIN)
set limit $::env(SPGEMM_ECO_HOLD_CELLS)
# delay cells, the longest first
set delay_cells {}
foreach name $::env(SPGEMM_ECO_HOLD_CELLS_TRIED) {
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    error "Hold ECO: no cell $name."
  }
  lappend delay_cells $cell
}

proc hold_report {label} {
  utl::info FLW 984 [format "Hold ECO %s: setup %.1f ps (slow), hold %.1f ps (slow) %.1f ps (fast)." $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

# the worst hold path under the margin at either corner, as its endpoint,
# slack and data path load pins, or ""; a path end is read at once, since
# the next search (a pin's slack too) reuses its storage
proc hold_worst {margin} {
  set worst_corner ""
  set worst_slack ""
  foreach corner {fast slow} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
      -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst_corner eq "" || $slack < $worst_slack} {
        set worst_corner $corner
        set worst_slack $slack
      }
    }
  }
  if {$worst_corner eq ""} {
    return ""
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -corner $worst_corner -slack_max $margin \
    -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} {
      set worst [list [get_full_name [get_property $path_end endpoint]] $slack [hold_load_pins $path_end]]
    }
  }
  return $worst
}

# the data path's load pins, endpoint first (eco_paths.tcl), without the
# port's buffer, which stays by its port
proc hold_load_pins {path_end} {
  set loads {}
  foreach pin [eco_data_path_pins $path_end] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {[eco_port_launched $path_end]} {
    set loads [lrange $loads 0 end-1]
  }
  return $loads
}

hold_report "before"

# Setup misses at SS first: the delay cells on a failing path, from the
# endpoint back, come out until their delay covers the miss and
# SPGEMM_ECO_HOLD_FIX_MARGIN; the hold misses that this leaves are mended
# below on their own branches. final-engine-18's keep check missed setup by
# 6.7 ps at sign-off through four HB4xp67 cells of the route stage's repair,
# two of them on gates that four fiber keep inputs share.
set removed {}
set merged_nets {}
while {[llength $removed] < $limit} {
  set path_end [lindex [find_timing_paths -path_delay max -corner slow -slack_max $margin \
    -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} break
  set slack [get_property $path_end slack]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  # the delay cell nearest the endpoint, with its delay on this path
  set last ""
  foreach pin [eco_data_path_pins $path_end] {
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {![string match "HB*" [get_property [get_lib_cells -of_objects $cell] name]]} continue
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set delay [expr {max([get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise],
      [get_property $pin arrival_max_fall] - [get_property $input arrival_max_fall])}]
    set last [list [get_full_name $cell] $delay]
    break
  }
  if {$last eq ""} {
    utl::warn FLW 990 [format "Hold ECO: setup to %s at %.1f ps has no delay cell to take out." $endpoint $slack]
    break
  }
  lassign $last name delay
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
      lappend merged_nets [[$iterm getNet] getName]
    }
  }
  if {[llength [get_cells -quiet $name]] != 1} {
    error "Hold ECO: $name is not found."
  }
  remove_buffers [list $name]
  lappend removed $name
  utl::info FLW 989 [format "Hold ECO: %s out of the setup path to %s (%.1f ps, at %.1f ps)." $name \
    $endpoint $delay $slack]
}
hold_report "after the setup path's delay cells came out"

set inserted {}
set split_nets {}
set stuck {}
# Each try puts a delay cell before a load pin, the first pins and the
# longest cells first, and keeps it if setup through the pin still has the
# margin at SS; otherwise the cell comes out again.
proc hold_try {pin cell index margin} {
  global block split_nets
  set iterm [$block findITerm [get_full_name $pin]]
  set before [$iterm getNet]
  lappend split_nets [$before getName]
  set location [[$iterm getInst] getLocation]
  insert_buffer -buffer_cell [get_name $cell] -load_pins [list $pin] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  # the names that insert_buffer gave (it may append a number)
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$before getName]} {
    error "Hold ECO: no delay cell went in before [get_full_name $pin]."
  }
  lappend split_nets [$net getName]
  set name [[[$net getFirstOutput] getInst] getName]
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack >= $margin} {
    return $name
  }
  # remove_buffers with a name that matches nothing removes every buffer
  if {[llength [get_cells -quiet $name]] != 1} {
    error "Hold ECO: the delay cell before [get_full_name $pin] is not found as $name."
  }
  remove_buffers [list $name]
  return ""
}

set tries 0
while {[llength $inserted] < $limit} {
  set worst [hold_worst $margin]
  if {$worst eq ""} break
  lassign $worst endpoint slack pins
  set placed ""
  foreach pin $pins {
    set room [get_property $pin slack_max]
    if {$room eq "" || $room < $margin} continue
    foreach cell $delay_cells {
      incr tries
      set name [hold_try $pin $cell $tries $margin]
      if {$name ne ""} {
        set placed [list $pin $cell $name]
        break
      }
    }
    if {$placed ne ""} break
  }
  if {$placed eq ""} {
    utl::warn FLW 985 [format "Hold ECO: %s at %.1f ps has no load pin where a delay cell keeps setup." \
      $endpoint $slack]
    lappend stuck $endpoint
    break
  }
  lassign $placed pin cell name
  utl::info FLW 986 [format "Hold ECO: %s at %.1f ps; %s %s before %s." $endpoint $slack \
    [get_name $cell] $name [get_full_name $pin]]
  lappend inserted $name
}
hold_report "after the insertions"
utl::info FLW 987 "Hold ECO: [llength $inserted] delay cells."
if {[llength $inserted] == 0 && [llength $removed] == 0} {
  if {[llength $stuck] > 0} {
    error "Hold ECO: misses left that no delay cell can mend."
  }
  return
}

# new cells only move in the legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set names [lsort -unique [concat $split_nets $merged_nets]]
eco_route_again [lmap name $names {$block findNet $name}] "Hold ECO"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
