# Clock delay trimmed on the routed database. The balancing (clock_balance.tcl)
# delays each branch in steps of one BUFx2 against wires estimated on one
# layer; on the routed wires some branches come out later than their goal,
# since their clock runs on lower layers. With parasitics extracted from the
# routed wires, every balancing step buffer (a clock_delay_* BUFx2) is taken
# out, from the root down, where all the sinks below it stay at or after
# their goal without its delay. A sink's goal is the median of the top's
# register sinks, plus the window, plus the sink's own offset
# (SPGEMM_CLOCK_LATE_SINKS). Nothing above a hardened block's clock pin is
# touched. A buffer's own delay (input pin to output pin) is its saving, so
# that no sink moves before its goal by more than the wire that the buffer
# drove.

set ::eco_clock_step_cell BUFx2_ASAP7_75t_L

proc eco_clock_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

# the sink pins below a clock net, through buffers and clock gates
proc eco_clock_cone {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[eco_clock_cone [$output getNet]]
        }
      }
    } elseif {[$master isBlock] || [regexp {^(SDF|DFF|fakeram)} [$master getName]]} {
      lappend sinks [list $inst "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

# {buffer saving sinks} for each delay buffer that can go
proc eco_clock_plan {roots late window} {
  set excess [dict create]
  set arrivals {}
  foreach root $roots {
    foreach sink [eco_clock_cone $root] {
      lassign $sink inst pin
      set arrival [eco_clock_arrival $pin]
      dict set excess $pin $arrival
      if {![[$inst getMaster] isBlock]} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 971 "Clock trim: no register sinks found below [llength $roots] clock nets."
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  utl::info FLW 972 [format "Clock trim: median of %d register sinks %.1f ps, window %.1f ps." \
    [llength $arrivals] $median $window]
  foreach root $roots {
    foreach sink [eco_clock_cone $root] {
      lassign $sink inst pin
      if {[[$inst getMaster] isBlock]} {
        dict set excess $pin -1e9
        continue
      }
      set goal [expr {$median + $window}]
      foreach {pattern extra} $late {
        if {[string match $pattern [$inst getName]]} {
          set goal [expr {$goal + $extra}]
          break
        }
      }
      dict set excess $pin [expr {[dict get $excess $pin] - $goal}]
    }
  }
  set plan {}
  set pending $roots
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {$output eq ""} continue
      lappend pending $output
      # only the balancing's own step cell: a larger clock_delay_* buffer
      # stands in front of a sink for its slew (final-engine-10 took out two
      # such, and in_last's clock slew rose to 158.9 ps at TT)
      if {![string match clock_delay_* [$inst getName]] ||
          [[$inst getMaster] getName] ne $::eco_clock_step_cell} continue
      set pins [lmap sink [eco_clock_cone $output] {lindex $sink 1}]
      if {[llength $pins] == 0} continue
      set budget [tcl::mathfunc::min {*}[lmap pin $pins {dict get $excess $pin}]]
      set saving [expr {[eco_clock_arrival [$inst getName]/Y] - [eco_clock_arrival [$inst getName]/A]}]
      if {$saving <= $budget} {
        lappend plan [list $inst $saving [llength $pins]]
        foreach pin $pins {
          dict set excess $pin [expr {[dict get $excess $pin] - $saving}]
        }
      }
    }
  }
  return $plan
}

# The buffer's input and output nets become one new net, so that the
# parasitics read back from the extraction do not describe it.
proc eco_clock_remove {inst} {
  set block [ord::get_db_block]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set merged [odb::dbNet_create $block "eco_clock_[incr ::eco_clock_count]"]
  $merged setSigType CLOCK
  foreach net [list $input $output] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $merged
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $merged
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input
  odb::dbNet_destroy $output
}

proc eco_clock_trim {window late} {
  set block [ord::get_db_block]
  set ::eco_clock_count 0
  set roots {}
  foreach port $::env(SPGEMM_CLOCK_PORTS) {
    lappend roots [[$block findBTerm $port] getNet]
  }
  set plan [eco_clock_plan $roots $late $window]
  set total 0.0
  foreach item $plan {
    lassign $item inst saving count
    utl::info FLW 973 [format "Clock trim: %s out (%.1f ps, %d sinks)." [$inst getName] $saving $count]
    set total [expr {$total + $saving * $count}]
  }
  foreach item $plan {
    eco_clock_remove [lindex $item 0]
  }
  utl::info FLW 974 [format "Clock trim: %d delay buffers removed." [llength $plan]]
  return [llength $plan]
}
