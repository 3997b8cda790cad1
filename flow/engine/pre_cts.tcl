source [file join [file dirname [info script]] .. common pre_cts.tcl]

# A clock gate whose registers stand in two groups far apart is copied, and
# the farther group is moved to the copy, placed at that group's centre. The
# tree builder otherwise clusters both groups under one gate: the
# distributor's input gate reached its 32 registers in the middle of the band
# through a branch that went 70 um west and back, and on the routed wires
# two of its stages took 67 and 91 ps (final-engine-10's port skew).
# gate_enable.tcl gives each copy its own enable logic after the tree.
proc split_gate_groups {inst limit minimum} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $sinks] < 2 * $minimum} {
    return 0
  }

  # the widest gap between neighbouring sinks along x or y
  set best_gap 0
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $sinks]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $best_gap} {
        set best_gap $gap
        set low [lrange $sorted 0 [expr {$i - 1}]]
        set high [lrange $sorted $i end]
      }
    }
  }
  if {$best_gap < $limit} {
    return 0
  }

  # the group away from the gate moves
  set box [$inst getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set low_x [tcl::mathop::+ {*}[lmap sink $low {lindex $sink 0}]]
  set high_x [tcl::mathop::+ {*}[lmap sink $high {lindex $sink 0}]]
  set group $high
  if {abs($low_x / [llength $low] - $gate_x) > abs($high_x / [llength $high] - $gate_x)} {
    set group $low
  }
  if {[llength $group] < $minimum} {
    return 0
  }

  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set gated [odb::dbNet_create $block "[$net getName]_split"]
  $gated setSigType CLOCK
  [$copy findITerm GCLK] connect $gated
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $gated
  }

  # each gate stands at the centre of its own group
  set rest [expr {$group eq $low ? $high : $low}]
  foreach {gate sinks_of} [list $copy $group $inst $rest] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks_of {lindex $sink 0}]] / [llength $sinks_of]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks_of {lindex $sink 1}]] / [llength $sinks_of]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    utl::info FLW 946 [format "%s: %d of %d sinks, placed at (%.1f, %.1f) um." [$gate getName] \
      [llength $sinks_of] [llength $sinks] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return 1
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set split 0
foreach inst $gates {
  incr split [split_gate_groups $inst [ord::microns_to_dbu $::env(SPGEMM_GATE_SPLIT_DISTANCE)] $::env(SPGEMM_GATE_SPLIT_MINIMUM)]
}
global_connect
utl::info FLW 947 "Split $split clock gates by their sink groups."
