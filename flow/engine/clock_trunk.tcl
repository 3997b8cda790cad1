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
detailed_placement
