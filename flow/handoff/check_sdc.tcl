source [file join [file dirname [file normalize [info script]]] sdc_load.tcl]

# the flow's figures
set expected {}
set channel [open $::env(HANDOFF_PORTS)]
set header [gets $channel]
if {$header ne "port,direction,figure,side,transition,clock,ps,slack_ps"} {
  handoff_fail "$::env(HANDOFF_PORTS): unexpected header '$header'"
}
while {[gets $channel line] >= 0} {
  set row [split $line ,]
  if {[llength $row] != 8} {
    handoff_fail "$::env(HANDOFF_PORTS): cannot read '$line'"
  }
  dict set expected [lrange $row 0 5] [lrange $row 6 7]
}
close $channel
if {![dict size $expected]} {
  handoff_fail "$::env(HANDOFF_PORTS) holds no figures"
}

# The session has neither sign-off's helper nor any of the flow's settings.
# Without the sign-off tool installed, reading stops at any source command.
unset -nocomplain ::clock_tree_built ::env(SPGEMM_SCAN_ENABLE_FREE)
rename source source_unused
proc source {args} {
  error "sources [lindex $args end], which a session without the sign-off tool does not have"
}
set failures {}
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  lappend failures "reading stopped: $message"
}

# Times agree to the written digits.
set tolerance 0.01
set measured {}
foreach row [port_figures] {
  dict set measured [lrange $row 0 5] [lrange $row 6 7]
}
set compared [dict size [dict merge $expected $measured]]
set differing 0
dict for {key values} $expected {
  set found [expr {[dict exists $measured $key] ? [dict get $measured $key] : {absent absent}}]
  set same 1
  foreach want $values got $found {
    if {[string is double -strict $want] && [string is double -strict $got]} {
      set same [expr {$same && abs($want - $got) <= $tolerance}]
    } else {
      set same [expr {$same && $want eq $got}]
    }
  }
  if {!$same} {
    incr differing
    lappend failures "[join $key { }]: [join $found { / }] against the flow's [join $values { / }]"
  }
}
dict for {key values} $measured {
  if {![dict exists $expected $key]} {
    incr differing
    lappend failures "[join $key { }]: [join $values { / }], which the flow's constraints do not give"
  }
}

set name [file tail $::env(HANDOFF_SDC)]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $name $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL $name ... [expr {[llength $failures] - 20}] more"
  }
  puts "FAIL $name: $differing of $compared figures (time / slack, ps) differ from the flow's constraints on $::env(HANDOFF_ODB) at $corner"
  exit 1
}
puts "PASS $name: all $compared figures (time and slack at every port, worst slack of the level) agree within $tolerance ps with the flow's constraints on $::env(HANDOFF_ODB) at $corner"
