# The engine's port timing on the flat design, figured as write_timing_model
# figures its arcs, for scripts/check_liberty_arcs.py. The views are written
# with no driving cells, no output loads and no on-chip variation, so the
# flat session drops them too. The loads are kept out from the start, since
# OpenSTA keeps the reduced parasitics of the first timing and a later
# set_load 0 would not reach them.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
rename set_load set_load_unused
proc set_load {args} {}
source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts flat_load.tcl]
if {$flat_mode ne "func" || $flat_ideal || !$flat_annotated} {
  flat_fail "the views are written in func mode with propagated clocks and parasitics"
}
unset_timing_derate

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# the launching clock and its edge time, from a path's tag
proc launch {path} {
  set tag [$path tag]
  if {![regexp {^\d+ \S+ [v^](?:max|min) (\S+) ([v^]) } $tag -> name mark]} {
    flat_fail "cannot read the launching clock from the tag '$tag'"
  }
  set clock [sta::find_clock $name]
  return [list $name [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]]
}

# Inputs take their checks from the path ends, so that exceptions count as
# they do in the view. Outputs take the latest and earliest arrival of each
# launching clock at the port, as write_timing_model does, whatever
# exception the port has.
set rows {}
set count 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach transition {rise fall} {
    foreach path_end [find_timing_paths -path_delay min_max -${transition}_from $port -group_path_count 1 -endpoint_path_count 1] {
      set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
      set side [$path_end min_max]
      if {[$path_end is_output_delay]} {
        # feedthrough from an input to an output
        if {$side eq "max"} {
          lappend rows [list $name input combinational [get_full_name [$path_end pin]] $transition $delay]
        }
        continue
      }
      set clock [get_name [$path_end target_clk]]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      if {$side eq "max"} {
        lappend rows [list $name input setup $clock $transition [expr {$delay - $latency + $margin}]]
      } else {
        lappend rows [list $name input hold $clock $transition [expr {$latency - $delay + $margin}]]
      }
    }
  }
  incr count
}

sta::worst_slack_cmd max
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach transition {rise fall} {
    foreach {side check} {max clock_to_output min clock_to_output_min} {
      set found {}
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [launch $path] clock edge
        set time [expr {[$path arrival] - $edge}]
        if {![dict exists $found $clock] || ($side eq "max") == ($time > [dict get $found $clock])} {
          dict set found $clock $time
        }
      }
      $paths finish
      dict for {clock time} $found {
        lappend rows [list $name output $check $clock $transition $time]
      }
    }
  }
  incr count
}

set channel [open $::env(FLAT_REPORT) w]
puts $channel "# written by flow/handoff/port_arcs.tcl: $engine_netlist, $tile_netlist, [join $flat_parasitics {; }], $flat_sdc, corner $flat_corner, no driving cells, output loads or derates"
puts $channel "port,direction,check,related,transition,ps"
foreach row $rows {
  lassign $row name direction check related transition seconds
  puts $channel [join [list $name $direction $check $related $transition [format %.3f [sta::time_sta_ui $seconds]]] ,]
}
close $channel
puts "$count ports, [llength $rows] figures in $::env(FLAT_REPORT)"
