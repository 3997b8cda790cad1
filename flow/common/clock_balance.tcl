# The tree builder balances the gated branches against the free ones only
# coarsely: its delay buffers left the tile's sinks 240 ps apart. They are
# taken out here, and each branch is delayed instead by the least that all of
# its sinks lack against the latest sink, measured at the slow corner. The
# step is the delay of one buffer taken on the high side, so that a pass
# never overshoots and the next one adds what is still missing.

proc clock_children {net {balanced 0}} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|ICG)} $master]} continue
    if {$balanced && $::clock_fixed_trunk && [string match clock_trunk_* [[$iterm getInst] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list $iterm [$output getNet]]
      }
    }
  }
  return $children
}

# A hardened block's clock pin counts with the mean latency inside it.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDF|fakeram)} $master] || [dict exists $::clock_blocks $master]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrivals are read once a pass, so that buffers added during the pass do not
# count twice.
proc sink_arrival {iterm} {
  set name [sink_name $iterm]
  if {![dict exists $::clock_arrivals $name]} {
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    set master [[[$iterm getInst] getMaster] getName]
    if {[dict exists $::clock_blocks $master]} {
      set arrival [expr {$arrival + [dict get $::clock_blocks $master]}]
    }
    # a sink that is to be clocked later than the rest counts as that much
    # earlier, so that its branch gets the extra delay
    foreach {pattern extra} $::clock_late_sinks {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        set arrival [expr {$arrival - $extra}]
        break
      }
    }
    dict set ::clock_arrivals $name $arrival
  }
  return [dict get $::clock_arrivals $name]
}

# delay that every sink below the pin lacks against the target
proc branch_need {net target} {
  set need ""
  foreach sink [clock_sinks $net] {
    set lack [expr {$target - [sink_arrival $sink]}]
    if {$need eq "" || $lack < $need} {
      set need $lack
    }
  }
  foreach child [clock_children $net 1] {
    set lack [branch_need [lindex $child 1] $target]
    if {$lack ne "" && ($need eq "" || $lack < $need)} {
      set need $lack
    }
  }
  return $need
}

proc remove_clock_buffer {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# a chain of delay buffers in front of one load pin, placed beside it
proc delay_pin {iterm count {cell ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::clock_delay_cell : $cell}]]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_delay_[incr ::clock_delay_count]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
  }
  $iterm connect $net
}

proc balance_branch {net target step} {
  foreach child [clock_children $net 1] {
    lassign $child iterm child_net
    set need [branch_need $child_net $target]
    if {$need eq ""} continue
    set count [expr {int(floor($need / $step))}]
    if {$count > 0} {
      delay_pin $iterm $count
    }
    balance_branch $child_net [expr {$target - $count * $step}] $step
  }
  # A chain inside an SRAM's outline would be legalized far from its pin,
  # so SRAM clock pins take the delay of their leaf alone.
  foreach sink [clock_sinks $net] {
    if {[string match fakeram* [[[$sink getInst] getMaster] getName]]} continue
    set count [expr {int(floor(($target - [sink_arrival $sink]) / $step))}]
    if {$count > 0} {
      delay_pin $sink $count
    }
  }
}

proc clock_spread {root} {
  set arrivals {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach sink [clock_sinks $net] {
      lappend arrivals [sink_arrival $sink]
    }
    foreach child [clock_children $net 1] {
      lappend pending [lindex $child 1]
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  # a few sinks that the tree builder left late are not balanced to
  set top [expr {min($count - 1, int(ceil($::clock_target_quantile * $count)) - 1)}]
  return [list $count [lindex $arrivals 0] [lindex $arrivals $top] [lindex $arrivals end]]
}

set ::clock_delay_cell BUFx2_ASAP7_75t_L
set ::clock_delay_count 0
set ::clock_blocks [expr {[info exists ::env(SPGEMM_CLOCK_BLOCKS)] ? $::env(SPGEMM_CLOCK_BLOCKS) : {}}]
# pairs of an instance pattern and the delay (ps) by which those sinks are
# to follow the others
set ::clock_late_sinks [expr {[info exists ::env(SPGEMM_CLOCK_LATE_SINKS)] ? $::env(SPGEMM_CLOCK_LATE_SINKS) : {}}]
# Each sink is delayed by whole steps taken on the high side, so it lands up
# to one step below the target. An offset of half a step centres the sinks
# on the target instead.
set target_offset [expr {[info exists ::env(SPGEMM_CLOCK_TARGET_OFFSET)] ? $::env(SPGEMM_CLOCK_TARGET_OFFSET) : 0}]
# share of the sinks below the latest one that sets the target
set ::clock_target_quantile [expr {[info exists ::env(SPGEMM_CLOCK_TARGET_QUANTILE)] ? $::env(SPGEMM_CLOCK_TARGET_QUANTILE) : 1.0}]
# A fixed target (ps) leaves the hardened blocks' trunk as it is built: its
# wires are estimated too early, so balancing it would clock the blocks late.
set fixed_target [expr {[info exists ::env(SPGEMM_CLOCK_TARGET)] ? $::env(SPGEMM_CLOCK_TARGET) : ""}]
set ::clock_fixed_trunk [expr {$fixed_target ne ""}]
set block [ord::get_db_block]

# The RTL's clock gates are the smallest ICG, and at the engine one of them
# drove its branch with 170 ps of slew. SPGEMM_CLOCK_GATE_CELL names a
# stronger gate of the same function for every one of them.
if {[info exists ::env(SPGEMM_CLOCK_GATE_CELL)]} {
  set gate_master [[ord::get_db] findMaster $::env(SPGEMM_CLOCK_GATE_CELL)]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  utl::info FLW 955 "Swapped $swapped clock gates for $::env(SPGEMM_CLOCK_GATE_CELL)."
}

# Leaves that the builder left away from their sinks drove them with up to
# 77 ps of slew at TT; each leaf buffer stands at the centre of its sinks.
set centred 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set sinks [clock_sinks $output]
  if {[llength $sinks] == 0 || [llength [clock_children $output]] > 0} continue
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $inst setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  incr centred
}
utl::info FLW 956 "Moved $centred clock leaves to the centre of their sinks."

set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    remove_clock_buffer $inst
    incr removed
  }
}
utl::info FLW 951 "Removed $removed delay buffers of the tree builder."

# Every clock port is balanced to the latest sink of them all, since the
# register port's clock is in phase with clk.
set_propagated_clock [all_clocks]
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  set ::clock_arrivals [dict create]
  set target 0
  set first ""
  foreach clock_port $::env(SPGEMM_CLOCK_PORTS) {
    lassign [clock_spread [[$block findBTerm $clock_port] getNet]] count earliest latest last
    utl::info FLW 952 "$clock_port pass $pass: $count sinks from [format %.1f $earliest] to [format %.1f $last] ps, [format %.1f $latest] ps at the target's quantile."
    set target [expr {max($target, $latest)}]
    set first [expr {$first eq "" ? $earliest : min($first, $earliest)}]
  }
  if {$fixed_target ne ""} {
    set target $fixed_target
    utl::info FLW 960 "Pass $pass: fixed target [format %.1f $target] ps."
  } else {
    if {$target - $first < 25} break
    set target [expr {$target + ($pass == 1 ? $target_offset : 0)}]
  }
  # A target below the latest sink counts from the hardened blocks' sinks
  # alone, since the top's own latest register may lie later than they do,
  # and holds for the second pass.
  if {$target_offset < 0} {
    if {$pass == 1} {
      set block_latest ""
      foreach inst [$block getInsts] {
        if {![dict exists $::clock_blocks [[$inst getMaster] getName]]} continue
        set arrival [sink_arrival [$inst findITerm clk]]
        set block_latest [expr {$block_latest eq "" ? $arrival : max($block_latest, $arrival)}]
      }
      set first_target [expr {$block_latest + $target_offset}]
      utl::info FLW 959 "Target [format %.1f $first_target] ps, from the latest block sink at [format %.1f $block_latest] ps."
    }
    set target $first_target
  }
  foreach clock_port $::env(SPGEMM_CLOCK_PORTS) {
    set before $::clock_delay_count
    balance_branch [[$block findBTerm $clock_port] getNet] $target $::env(SPGEMM_CLOCK_DELAY_STEP)
    utl::info FLW 953 "$clock_port pass $pass: [expr {$::clock_delay_count - $before}] delay buffers added."
  }
  detailed_placement
}
estimate_parasitics -placement
foreach clock_port $::env(SPGEMM_CLOCK_PORTS) {
  set ::clock_arrivals [dict create]
  lassign [clock_spread [[$block findBTerm $clock_port] getNet]] count earliest latest last
  utl::info FLW 954 "$clock_port balanced: $count sinks from [format %.1f $earliest] to [format %.1f $last] ps."
}
foreach inst [$block getInsts] {
  if {![dict exists $::clock_blocks [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  utl::info FLW 961 [format "%s clock pin at %.1f ps, its sinks' mean at %.1f ps." [$inst getName] \
    [get_property [sta::find_pin [sink_name $pin]] arrival_max_rise] [sink_arrival $pin]]
}

# A chain that the legalizer moved away from its sink, or a leaf far from one
# of its sinks, drives that sink through a long wire: at final-engine-6 two
# registers at the west end of the band had 124.1 ps of clock slew at TT,
# against 60. Where a sink's slew at the slow corner exceeds
# SPGEMM_CLOCK_SINK_SLEW (ps), its buffer takes the next size up, until the
# slew is met or the largest size is reached.
proc clock_sink_slew {pin_name} {
  return [get_property [sta::find_pin $pin_name] slew_max]
}

if {[info exists ::env(SPGEMM_CLOCK_SINK_SLEW)]} {
  set limit $::env(SPGEMM_CLOCK_SINK_SLEW)
  # the next size up of each buffer and clock gate that the balancing uses
  set next_size [dict create BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
    BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L]
  set resized 0
  set repeated [dict create]
  set ::clock_repeater_cell BUFx4f_ASAP7_75t_L
  set left {}
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach clock_port $::env(SPGEMM_CLOCK_PORTS) {
      set pending [list [[$block findBTerm $clock_port] getNet]]
      while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach sink [clock_sinks $net] {
          set slew [clock_sink_slew [sink_name $sink]]
          if {$slew > $limit} {
            lappend over [list $sink $net $slew]
          }
        }
        foreach child [clock_children $net] {
          lappend pending [lindex $child 1]
        }
      }
    }
    if {[llength $over] == 0} break
    set left {}
    set changed 0
    set seen [dict create]
    foreach item $over {
      lassign $item sink net slew
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [dict exists $seen [[$driver getInst] getName]]} continue
      if {$driver eq "NULL" || ![dict exists $next_size [[[$driver getInst] getMaster] getName]]} {
        # A sink far from a buffer of the largest size gets a buffer of its
        # own beside it, once.
        if {![dict exists $repeated [sink_name $sink]]} {
          dict set repeated [sink_name $sink] 1
          delay_pin $sink 1 $::clock_repeater_cell
          incr changed
        } else {
          lappend left "[sink_name $sink] [format %.1f $slew]"
        }
        continue
      }
      set size [dict get $next_size [[[$driver getInst] getMaster] getName]]
      [$driver getInst] swapMaster [[ord::get_db] findMaster $size]
      dict set seen [[$driver getInst] getName] 1
      incr resized
      incr changed
    }
    if {$changed == 0} break
  }
  utl::info FLW 957 "Clock sink slew over $limit ps: $resized buffers resized, [dict size $repeated] sinks given a buffer, [llength $left] sinks left over."
  foreach item $left {
    utl::warn FLW 958 "Clock sink slew left over the limit: $item ps."
  }
}
