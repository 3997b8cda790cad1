# The tiles' clock pins hang on an H-tree of their own. A trunk rises from
# the clk pin through the centre channel to the middle of the band, splits
# west and east, and again to the four columns, and each column tap feeds
# the tile below and the tile above at the middle of its band edge. Every
# branch has the same buffers and lengths, so the eight pins see the same
# latency although the tiles lie at different distances from the clk pin.
set block [ord::get_db_block]

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SPGEMM_CLOCK_TRUNK_CELL)]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  # A trunk buffer inside an exclusive fence joins the fence's group, or the
  # legalizer moves it out: the band register's fence put the centre buffer
  # 12 um east at the fence edge, and the eight tile pins spread 19.6 ps
  # (flat-5).
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$region getGroups] {
          $group addInst $inst
        }
        utl::info FLW 946 "Clock trunk buffer $name held in the fence [$region getName]."
      }
    }
  }
  return $output
}

# tile pins by column, lower row first
set columns [dict create]
foreach pair $::block_clock_pins {
  lassign $pair name root
  regexp {g_tile\\?\[(\d)\\?\]} $name -> number
  dict lappend columns [expr {$number % 4}] [[$block findInst $name] findITerm clk]
}
set root_net [$block findNet [lindex $::block_clock_pins 0 1]]

set column_x {}
set band_y {}
foreach column [lsort -integer [dict keys $columns]] {
  set xs {}
  foreach iterm [dict get $columns $column] {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend band_y $y
  }
  lappend column_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
}
set middle_y [expr {([tcl::mathfunc::min {*}$band_y] + [tcl::mathfunc::max {*}$band_y]) / 2.0}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]

# trunk from the clk pin to the centre of the band
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
set net [trunk_buffer clock_trunk_rise $centre_x [expr {($port_y + $middle_y) / 2.0}] $root_net]
set centre [trunk_buffer clock_trunk_centre $centre_x $middle_y $net]

# two levels of branches, each with a repeater at its middle, then the taps
foreach side {west east} half_x [list $west_x $east_x] first {0 2} {
  set net [trunk_buffer clock_trunk_${side}_run [expr {($centre_x + $half_x) / 2.0}] $middle_y $centre]
  set half [trunk_buffer clock_trunk_$side $half_x $middle_y $net]
  foreach column [list $first [expr {$first + 1}]] {
    set x [lindex $column_x $column]
    set net [trunk_buffer clock_trunk_column_${column}_run [expr {($half_x + $x) / 2.0}] $middle_y $half]
    set tap [trunk_buffer clock_trunk_column_$column $x $middle_y $net]
    foreach iterm [dict get $columns $column] {
      $iterm connect $tap
    }
  }
}
utl::info FLW 945 [format "Clock trunk to %d tile pins: centre at %.1f um, halves at %.1f and %.1f um, band middle at %.1f um." \
  [llength $::block_clock_pins] [ord::dbu_to_microns [expr {round($centre_x)}]] [ord::dbu_to_microns [expr {round($west_x)}]] \
  [ord::dbu_to_microns [expr {round($east_x)}]] [ord::dbu_to_microns [expr {round($middle_y)}]]]

# A clock gate far out at the band's end is fed from the nearest column tap,
# through a buffer beside the tap and a chain of delay buffers beside the gate.
# From the register tree its clock ran 340 um in three long hops, mostly wire,
# which does not scale with the corner, and its 299 fiber input registers
# stood 46 ps after the mean at SS but 58 ps at TT and 67 ps at FF
# (final-engine-18). The chain is counted on the estimate up to the gate's
# own goal; the route stage's clock trim takes out what the routed wires do
# not need.
proc tap_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tap_sinks [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc tap_drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

if {[info exists ::env(SPGEMM_CLOCK_TAP_GATES)]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(SPGEMM_CLOCK_WIRE_LAYER)
  set late [expr {[info exists ::env(SPGEMM_CLOCK_LATE_SINKS)] ? $::env(SPGEMM_CLOCK_LATE_SINKS) : {}}]
  set step_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set tap_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set taps [lmap column [dict keys $columns] {$block findInst clock_trunk_column_$column}]
  set gates {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(SPGEMM_CLOCK_TAP_GATES) {
      if {[string match $pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }
  if {[llength $gates] == 0} {
    utl::error FLW 995 "No clock gate matches SPGEMM_CLOCK_TAP_GATES ($::env(SPGEMM_CLOCK_TAP_GATES))."
  }

  set count 0
  foreach gate $gates {
    lassign [pin_xy [$gate findITerm CLK]] gate_x gate_y
    set best ""
    foreach tap $taps {
      lassign [pin_xy [$tap findITerm Y]] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    set old [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    tap_drop_dangling $old

    incr count
    set buffer [odb::dbInst_create $block $tap_master clock_tap_$count]
    set tap_box [$best getBBox]
    $buffer setLocation [$tap_box xMax] [$tap_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    set net [odb::dbNet_create $block clock_tap_${count}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$gate findITerm CLK] connect $net

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set need ""
    set sinks [tap_sinks [[$gate findITerm GCLK] getNet]]
    foreach sink $sinks {
      set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
      set goal $::env(SPGEMM_CLOCK_TARGET)
      foreach {pattern extra} $late {
        if {[string match $pattern [[$sink getInst] getName]]} {
          set goal [expr {$goal + $extra}]
          break
        }
      }
      set lack [expr {$goal - [get_property [sta::find_pin $name] arrival_max_rise]}]
      set need [expr {$need eq "" ? $lack : min($need, $lack)}]
    }
    set steps [expr {$need eq "" ? 0 : max(0, int(floor($need / $::env(SPGEMM_CLOCK_DELAY_STEP))))}]
    [$gate findITerm CLK] disconnect
    for {set index 1} {$index <= $steps} {incr index} {
      set delay [odb::dbInst_create $block $step_master clock_delay_tap_${count}_$index]
      $delay setLocation [expr {round($gate_x)}] [expr {round($gate_y)}]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block clock_delay_tap_${count}_${index}_out]
      $net setSigType CLOCK
      [$delay findITerm Y] connect $net
    }
    [$gate findITerm CLK] connect $net
    utl::info FLW 996 [format "%s clocked from %s, %.1f um away, through %d delay buffers for %d sinks (%.1f ps short of their goal)." \
      [$gate getName] [$best getName] [ord::dbu_to_microns $best_distance] $steps [llength $sinks] $need]
  }
}
detailed_placement
