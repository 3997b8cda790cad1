source [file join [file dirname [info script]] flat_load.tcl]

proc region {pin} {
  if {[regexp {^(g_tile\[\d+\]\.u_tile)/} $pin -> tile]} {
    return $tile
  }
  return top
}

# the worst endpoints over every path group, with the level or crossing
proc worst_paths {side count args} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 {*}$args] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set from [region $start]
    set to [region $end]
    lappend found [list [get_property $path_end slack] [expr {$from eq $to ? $from : "$from > $to"}] $start $end]
  }
  set lines [list [format "%9s  %-36s  %-70s  %s" slack region startpoint endpoint]]
  foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]] {
    lappend lines [format "%9.1f  %-36s  %-70s  %s" {*}$entry]
  }
  return [join $lines "\n"]
}

proc full_paths {side count args} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count $count -fields {slew cap fanout} -digits 1 {*}$args
  return [sta::redirect_string_end]
}

set report [open $::env(FLAT_REPORT) w]
flat_header $report "flat timing"

# port references as the SDC chose them
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  puts $report "port delays on $clock count from $pin"
}
set latencies [expr {$flat_ideal ? {} : [::clock_arrival::latencies]}]
dict for {clock pins} $latencies {
  set sum 0.0
  set top_sum 0.0
  set top_count 0
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    set sum [expr {$sum + $time}]
    if {[region [get_full_name $pin]] eq "top"} {
      set top_sum [expr {$top_sum + $time}]
      incr top_count
    }
  }
  set line "mean clock arrival of $clock: [flat_ps [expr {$sum / [dict size $pins]}]] ps over [dict size $pins] register pins"
  if {$top_count} {
    append line ", [flat_ps [expr {$top_sum / $top_count}]] ps over the top's own $top_count"
  }
  puts $report $line
}

# slack
set failed {}
set summary [list [format "%-6s %10s %12s %10s" check WNS TNS endpoints]]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  lappend summary [format "%-6s %10s %12s %10d" $check [flat_ps $worst] [flat_ps $total] $count]
  if {$worst < 0} {
    lappend failed "$check [flat_ps $worst] ps"
  }
}
# Slew and load over both levels. Each level's own checks see the other
# only through its views, and the tile's Liberty carries no slew limit at its
# inputs, so a slow edge that the engine drives into a tile's input net shows
# only here.
foreach {check count} [list slew [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count]] {
  lappend summary [format "%-6s %10s %12s %10d" $check - - $count]
  if {$count > 0} {
    lappend failed "$check limit missed on $count pins"
  }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [split [sta::redirect_string_end] "\n"]
puts $report "\n[join $summary \n]"
puts $report "\nslew and capacitance violations (first 40 lines of [llength $violators])\n[join [lrange $violators 0 39] \n]"
puts $report "\nworst setup endpoints\n[worst_paths max 20]"
puts $report "\nworst hold endpoints\n[worst_paths min 20]"
puts $report "\nworst setup paths\n[full_paths max 3]"
puts $report "\nworst hold paths\n[full_paths min 3]"

# The neighbours clock their registers 595 ps after the clock pin at the
# slow corner. Every port delay of the SDC is repeated against a virtual copy
# of its clock at that latency, so that an engine tree faster or slower than
# the neighbours shows as a port miss, which the reference at the mean
# arrival hides. At the fast corner the figure is scaled by the mean latency
# of the top's clk registers at the two corners, read from the flat clock
# reports, on the assumption that the neighbours' trees scale as the
# engine's does.
proc top_clock_mean {path} {
  if {![file readable $path]} {
    flat_fail "cannot read the clock report $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line {^top, clk\s+\d+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)} $text -> mean]} {
    flat_fail "no mean latency of the top's clk registers in $path"
  }
  return $mean
}

set neighbour_latency ""
set neighbour_scaling ""
if {[info exists ::env(FLAT_NEIGHBOUR_LATENCY)] && $::env(FLAT_NEIGHBOUR_LATENCY) ne ""} {
  set neighbour_latency $::env(FLAT_NEIGHBOUR_LATENCY)
} elseif {$flat_corner eq "slow"} {
  set neighbour_latency 595
} elseif {[info exists ::env(FLAT_CLOCK_REPORTS)]} {
  lassign $::env(FLAT_CLOCK_REPORTS) slow_report fast_report
  set slow_mean [top_clock_mean $slow_report]
  set fast_mean [top_clock_mean $fast_report]
  set neighbour_latency [format %.1f [expr {595.0 * $fast_mean / $slow_mean}]]
  set neighbour_scaling " (595 ps at SS scaled by the top's mean clk latency, $fast_mean ps here over $slow_mean ps at SS)"
}
set untimed ""
if {$flat_mode ne "func"} {
  set untimed "the tester drives the ports in $flat_mode mode"
} elseif {$flat_ideal} {
  set untimed "clocks are ideal"
} elseif {$neighbour_latency eq ""} {
  set untimed "no neighbour latency given for the $flat_corner corner"
}
if {$untimed ne ""} {
  set line "ports against the neighbours: not timed, $untimed"
  puts $report "\n$line"
  lappend summary $line
} else {
  set written [file rootname $::env(FLAT_REPORT)].sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    create_clock -name neighbour_$name -period [get_property $clock period] -waveform $waveform
    set_clock_latency $neighbour_latency [get_clocks neighbour_$name]
  }
  foreach line $lines {
    if {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) \{?([^\s\}]+)\}?$} $line -> side value name]} {
      set_clock_uncertainty $side $value [get_clocks neighbour_$name]
    }
  }
  set delays 0
  foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{(.*)\}\]$} $line -> command value name options port]} continue
    regsub {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $options "" options
    regsub {\s*-add_delay} $options "" options
    $command $value -clock [get_clocks neighbour_$name] -add_delay {*}$options [get_ports $port]
    incr delays
  }
  if {!$delays} {
    flat_fail "no port delay found in $written"
  }

  set neighbours [get_clocks neighbour_*]
  set line "ports against the neighbours' registers at $neighbour_latency ps$neighbour_scaling ($delays port delays repeated)"
  puts $report "\n$line"
  lappend summary $line
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach direction {-from -to} {
      foreach path_end [find_timing_paths -path_delay $side $direction $neighbours -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq ""} {
      flat_fail "no $check path starts or ends at a neighbour clock"
    }
    set line [format "%-6s %10.1f" $check $worst]
    puts $report $line
    lappend summary $line
    if {$worst < 0} {
      lappend failed "$check against the neighbours [format %.1f $worst] ps"
    }
  }
  foreach {check side} {setup max hold min} {
    puts $report "\nworst $check paths from the neighbours\n[worst_paths $side 5 -from $neighbours]"
    puts $report "\nworst $check paths to the neighbours\n[worst_paths $side 5 -to $neighbours]"
  }
}

if {[llength $failed]} {
  set result "FAIL [join $failed {, }]"
} else {
  set result PASS
}
puts $report "\nresult $result"
close $report

flat_header stdout "flat timing"
puts [join $summary "\n"]
puts $result
if {[llength $failed]} {
  exit 1
}
