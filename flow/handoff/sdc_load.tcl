proc handoff_fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_SPEF} {
  if {![file readable $::env($name)]} {
    handoff_fail "$name: cannot read $::env($name)"
  }
}

# The engine reads the hand-off's own tile view of the same corner, as
# flow/handoff/views.tcl does.
set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match spgemm_tile_*.lib [file tail $lib]]} continue
  read_liberty $lib
}
if {[info exists ::env(HANDOFF_TILE_LIB)]} {
  read_liberty $::env(HANDOFF_TILE_LIB)
}
read_db $::env(HANDOFF_ODB)

# Parasitics go in ahead of the constraints, as in sign-off's sessions.
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# Arrival at each input and required time at each output, latest and
# earliest, with the worst slack through the port, for each clock edge that
# reaches it, then the worst setup and hold slack of the level, in ps.
proc port_figures {} {
  sta::find_requireds
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    set held [sta::pin_case_logic_value $pin]
    if {$held ne "X"} {
      lappend rows [list $name $direction case - - - $held -]
      continue
    }

    # An input without loads reads as unconstrained in one session and with
    # a required time of 0 in another, so its slack is left out.
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish

    set figure [expr {$direction eq "input" ? "arrival" : "required"}]
    set found {}
    foreach side {max min} {
      foreach transition {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\d+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
          set time [expr {$figure eq "arrival" ? [$path arrival] : [$path required]}]
          # an unconstrained end has an infinite required time
          if {abs($time) > 1e-3} continue
          dict lappend found [list $side $transition $clock$mark] [list $time [$path slack]]
        }
        $paths finish
      }
    }
    if {![dict size $found]} {
      lappend rows [list $name $direction $figure - - - none none]
    }

    # the latest arrival or earliest required for setup, and the reverse for hold
    dict for {key pairs} $found {
      set times [lsort -real -index 0 $pairs]
      set latest [expr {([lindex $key 0] eq "max") == ($figure eq "arrival")}]
      set time [lindex [lindex $times [expr {$latest ? "end" : 0}]] 0]
      set slack [lindex [lsort -real -index 1 $pairs] 0 1]
      if {abs($slack) > 1e-3 || ($direction eq "input" && !$loads)} {
        set slack none
      } else {
        set slack [format %.3f [sta::time_sta_ui $slack]]
      }
      lappend rows [list $name $direction $figure {*}$key [format %.3f [sta::time_sta_ui $time]] $slack]
    }
  }

  foreach side {max min} {
    lappend rows [list level - worst_slack $side - - [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] -]
  }
  return $rows
}
