source [file join [file dirname [info script]] flat_load.tcl]

# Latencies are taken as the sign-off helper takes them: at each pin, midway
# between the early and the late arrival of its clock, in ps. Every figure
# counts from the arrival at the clock's own port.
proc midway {pin clock} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    flat_fail "$clock does not reach [get_full_name $pin]"
  }
  return [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

if {$flat_ideal} {
  flat_fail "latency needs propagated clocks, and FLAT_IDEAL_CLOCKS is set"
}
foreach name {clk s_axil_aclk} {
  if {![llength [get_clocks -quiet $name]]} {
    flat_fail "$flat_sdc defines no clock $name"
  }
}

# sinks
set latencies [::clock_arrival::latencies]
set origin {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    flat_fail "$name has [llength $sources] sources"
  }
  dict set origin $name [midway [lindex $sources 0] $name]
}
set memory {}
set sinks {}
dict for {clock pins} $latencies {
  if {![dict exists $origin $clock]} continue
  dict for {pin corners} $pins {
    set cell [[[$pin instance] liberty_cell] name]
    if {![dict exists $memory $cell]} {
      dict set memory $cell [get_property [get_lib_cells */$cell] is_memory]
    }
    set kind [expr {[dict get $memory $cell] ? "sram" : "flop"}]
    set name [get_full_name $pin]
    set where top
    regexp {^(g_tile\[\d+\]\.u_tile)/} $name -> where
    set latency [expr {[sta::time_sta_ui [lindex [dict values $corners] 0]] - [dict get $origin $clock]}]
    dict lappend sinks [list $where $clock $kind] $latency
    dict lappend sinks all $latency
  }
}
if {![dict exists $sinks all]} {
  flat_fail "no register is reached by a propagated clock"
}

# a register that no active clock edge reaches has no latency
set measured {}
dict for {clock pins} $latencies {
  foreach pin [dict keys $pins] {
    dict set measured [get_full_name $pin] 1
  }
}
set unmeasured {}
foreach pin [all_registers -clock_pins] {
  if {[::clock_arrival::active_edge [lindex [$pin vertices] 0]] eq ""} continue
  if {![dict exists $measured [get_full_name $pin]]} {
    lappend unmeasured [get_full_name $pin]
  }
}
if {[llength $unmeasured]} {
  flat_fail "no clock edge reaches [llength $unmeasured] register clock pins, for example [join [lrange $unmeasured 0 2] {, }]"
}

# Each tile's clock pin is taken at the tile's own cells on its clk net
# (after the tree, its root buffer), since a hierarchical pin has no timing
# point. Before the tree these are the sinks themselves.
set clk_origin [dict get $origin clk]
set rows {}
set tile_pins {}
set pin_to_sink {}
set tile_skew {}
foreach tile $tiles {
  set entries {}
  set connected [[get_pins $tile/clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load] && [$pin is_leaf] && [string first $tile/ [get_full_name $pin]] == 0} {
      lappend entries [expr {[midway $pin clk] - $clk_origin}]
    }
  }
  $connected finish
  if {![llength $entries]} {
    flat_fail "no cell of $tile is on its clk pin"
  }
  set tile_pin [tcl::mathfunc::min {*}$entries]
  dict set tile_pins $tile $tile_pin

  foreach kind {flop sram} {
    if {![dict exists $sinks [list $tile clk $kind]]} {
      flat_fail "no $kind clock pin found in $tile"
    }
  }
  set flops [dict get $sinks [list $tile clk flop]]
  set srams [dict get $sinks [list $tile clk sram]]
  set both [spread [concat $flops $srams]]
  dict set pin_to_sink $tile [expr {[lindex $both 2] - $tile_pin}]
  dict set tile_skew $tile [expr {[lindex $both 2] - [lindex $both 1]}]
  lappend rows [list $tile $tile_pin [spread $flops] [spread $srams] [dict get $pin_to_sink $tile] [dict get $tile_skew $tile]]
}
foreach clock [dict keys $origin] {
  if {[dict exists $sinks [list top $clock flop]]} {
    set values [dict get $sinks [list top $clock flop]]
    set both [spread $values]
    lappend rows [list "top, $clock" "" $both "" "" [expr {[lindex $both 2] - [lindex $both 1]}]]
  } else {
    flat_fail "no register of the top is on $clock"
  }
}

set lines {}
set group_title [format "%5s %6s %6s %6s" count min max mean]
lappend lines [format "%-22s  %7s  %-26s  %-26s  %9s  %7s" "" clock flops SRAMs "pin to" skew]
lappend lines [format "%-22s  %7s  %26s  %26s  %9s  %7s" instance pin $group_title $group_title "last sink" ""]
foreach row $rows {
  lassign $row where tile_pin flops srams reach skew
  set cells [list [format %-22s $where] [expr {$tile_pin eq "" ? [format %7s ""] : [format %7.1f $tile_pin]}]]
  foreach group [list $flops $srams] {
    if {$group eq ""} {
      lappend cells [format %26s ""]
    } else {
      lappend cells [format "%5d %6.1f %6.1f %6.1f" {*}$group]
    }
  }
  lappend cells [expr {$reach eq "" ? [format %9s ""] : [format %9.1f $reach]}] [format %7.1f $skew]
  lappend lines [join $cells "  "]
}

# budgets: the requirements' 595 ps and 100 ps, and the plan's split of the
# specification's clock tree section (315 ps trunk, 280 ps and 50 ps inside
# a tile, the eight tile pins within 15 ps)
set failed 0
proc budget {label value limit detail} {
  global lines failed
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend lines [format "%-4s %-45s %7.1f ps, limit %g ps%s" $verdict $label $value $limit $detail]
}

lappend lines ""
set all [spread [dict get $sinks all]]
set tile_pin_values [dict values $tile_pins]
set worst_tile_pin [lindex [lsort -real -stride 2 -index 1 $tile_pins] end-1]
set worst_reach [lindex [lsort -real -stride 2 -index 1 $pin_to_sink] end-1]
set worst_skew [lindex [lsort -real -stride 2 -index 1 $tile_skew] end-1]
budget "latency, clock pin to every sink" [lindex $all 2] 595 ", [lindex $all 0] sinks"
budget "skew over all sinks of both levels" [expr {[lindex $all 2] - [lindex $all 1]}] 100 \
  ", [format "%.1f to %.1f" [lindex $all 1] [lindex $all 2]]"
budget "engine clock pin to each tile clock pin" [tcl::mathfunc::max {*}$tile_pin_values] 315 ", $worst_tile_pin"
budget "spread of the eight tile clock pins" \
  [expr {[tcl::mathfunc::max {*}$tile_pin_values] - [tcl::mathfunc::min {*}$tile_pin_values]}] 15 ""
budget "tile clock pin to every sink of that tile" [dict get $pin_to_sink $worst_reach] 280 ", $worst_reach"
budget "skew inside each tile" [dict get $tile_skew $worst_skew] 50 ", $worst_skew"

set report [open $::env(FLAT_REPORT) w]
flat_header $report "clock latency and skew"
puts $report "latency: midway between early and late arrival, from the arrival at the clock's own port"
foreach clock [dict keys $origin] {
  puts $report "arrival at the $clock port: [format %.1f [dict get $origin $clock]] ps"
}
puts $report ""
puts $report [join $lines "\n"]
close $report

flat_header stdout "clock latency and skew"
puts [join $lines "\n"]
if {$failed} {
  puts "FAIL $failed budgets missed"
  exit 1
}
puts PASS
