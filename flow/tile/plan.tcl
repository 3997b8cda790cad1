# floorplan figures shared by the pin and macro scripts

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc core_box {} {
  return [box_microns [[ord::get_db_block] getCoreArea]]
}

proc die_box {} {
  return [box_microns [[ord::get_db_block] getDieArea]]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc site_width {} {
  return [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
}

proc row_height {} {
  return [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
}

# A gap between two macros that holds cells gives them rows of at least
# 14 um beside both halos.
proc tapped_gap {} {
  set gap [expr {14.0 + 2 * $::env(MACRO_ROWS_HALO_X)}]
  return [expr {ceil($gap / [site_width]) * [site_width]}]
}

# The result banks stand either side of the output writer, at the middle of
# the north edge.
proc result_bank_spans {} {
  lassign [core_box] x0 y0 x1 y1
  lassign [master_size fakeram7_256x32] width height
  set site [site_width]
  set middle [expr {$x0 + round(($x1 - $x0) / 2 / $site) * $site}]
  set half_gap [expr {[tapped_gap] / 2}]
  set west [expr {$middle - $half_gap - $width}]
  set east [expr {$middle + $half_gap}]
  return [list [list $west [expr {$west + $width}]] [list $east [expr {$east + $width}]]]
}
