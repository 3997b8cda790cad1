# SRAM clock pins join the nearest leaf of the free-running register tree
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match SDF* $master]} {
        incr flops
      }
    }
    if {$flops > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins] > 0} {
  set block [ord::get_db_block]
  set leaves {}
  foreach root [lsort -unique [lmap pair $::sram_clock_pins {lindex $pair 1}]] {
    foreach net [clock_leaves [$block findNet $root]] {
      lappend leaves [list $net {*}[leaf_centre $net]]
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 942 "No leaf of the register tree found for the SRAM clock pins."
  }
  foreach pair $::sram_clock_pins {
    set pin [[$block findInst [lindex $pair 0]] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $pin connect $best
    utl::info FLW 943 "[lindex $pair 0] clocked from [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um away."
  }
}

if {[info exists ::env(SPGEMM_CLOCK_TRUNK)]} {
  source $::env(SPGEMM_CLOCK_TRUNK)
}

# port budgets follow the built tree
set ::clock_tree_built 1
if {![info exists ::env(SPGEMM_SDC_AFTER_TREE)]} {
  read_sdc $::env(SPGEMM_SDC)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(SPGEMM_CLOCK_WIRE_LAYER)

source $::env(SPGEMM_CLOCK_BALANCE)
if {[info exists ::env(SPGEMM_GATE_ENABLE_DISTANCE)]} {
  source [file join [file dirname $::env(POST_CTS_TCL)] gate_enable.tcl]
}

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the constraints are read. Chosen before balancing, it stood
# far from the balanced mean, and the engine's input paths took hold buffers
# for the difference, so the engine reads them only here. The balancing
# times the tree with the placement's constraints, which define the same
# clocks.
if {[info exists ::env(SPGEMM_SDC_AFTER_TREE)]} {
  read_sdc $::env(SPGEMM_SDC)
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
if {[info exists ::env(SPGEMM_BLOCK_BUDGET)]} {
  source $::env(SPGEMM_BLOCK_BUDGET)
}

# Every SRAM input needs about 50 ps of hold at FF. The platform bars the
# HB delay cells, so a BUFx2 chain of five stood in front of each pin and
# crowded the pin faces until detailed routing found no path. The delay
# cells take their place for this repair.
set delay_cells [get_lib_cells */HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
if {[info exists ::env(SPGEMM_CTS_REPAIR)] && $::env(SPGEMM_CTS_REPAIR) eq "setup"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
