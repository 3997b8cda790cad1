source [file join [file dirname [file normalize [info script]]] sdc_load.tcl]

# the flow's constraints, read as sign-off reads them
set source_sdc $::env(HANDOFF_SOURCE_SDC)
unset -nocomplain ::env(SPGEMM_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $source_sdc

# their figures, for check-sdc
set rows [port_figures]
file mkdir [file dirname $::env(HANDOFF_PORTS)]
set channel [open $::env(HANDOFF_PORTS) w]
puts $channel "port,direction,figure,side,transition,clock,ps,slack_ps"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel

set raw [file rootname $::env(HANDOFF_PORTS)]_write_sdc.sdc
write_sdc -no_timestamp -digits 4 $raw
set channel [open $raw]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

# A port delay with a reference pin counts from that pin's late clock
# arrival for -max and its early one for -min, on the clock's rising edge
# unless -clock_fall is given. A line with neither -max nor -min becomes one
# of each.
set pattern {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set body {}
set references {}
foreach line $lines {
  if {[regexp {^#+$} $line] || $line eq "# Created by write_sdc"} continue
  if {![regexp -- $pattern $line -> command delay options name ports]} {
    if {[string match "*-reference_pin*" $line]} {
      handoff_fail "cannot read the reference pin in: $line"
    }
    lappend body $line
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    handoff_fail "reference pin $name matches [llength $pin] pins"
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    handoff_fail "no clock in: $line"
  }
  set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
  set sides [regexp -all -inline -- {-(?:max|min)\M} $options]
  set options [string trim [regsub -all -- {\s*-(?:max|min)\M} $options {}]]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  foreach side $sides {
    set arrival [get_property $pin arrival_[string range $side 1 end]_$edge]
    set resolved [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend body "$command [format %.4f $resolved] $options $side $ports"
    dict set references "$clock at [get_full_name $pin]" $side [format %.3f $arrival]
  }
}
if {![dict size $references]} {
  handoff_fail "$source_sdc gave no reference pin: the clock tree is not built or the clocks are not propagated"
}

set level $::env(DESIGN_NAME)
set mode [lindex [split [file rootname [file tail $source_sdc]] _] end]
set header [list "# $level in $mode mode at the $corner corner, written by flow/handoff/resolve_sdc.tcl" \
  "# from $source_sdc as read on $::env(HANDOFF_ODB) with $::env(HANDOFF_SPEF)." \
  "# Every port delay counts from the clock edge at the clock port. The budget is" \
  "# counted there from the register nearest the mean clock arrival, so each delay" \
  "# here is the budget plus that register's late arrival for -max or its early" \
  "# arrival for -min, or the budget less it for an output:"]
dict for {reference sides} $references {
  set arrivals {}
  foreach {side word} {-max late -min early} {
    if {[dict exists $sides $side]} {
      lappend arrivals "$word [dict get $sides $side] ps"
    }
  }
  lappend header "#   $reference, [join $arrivals {, }]"
}

file mkdir [file dirname $::env(HANDOFF_SDC)]
set channel [open $::env(HANDOFF_SDC) w]
puts $channel [join [concat $header $body] "\n"]
close $channel
puts "$::env(HANDOFF_SDC): [llength $rows] port figures in $::env(HANDOFF_PORTS)"
