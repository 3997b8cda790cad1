# The fiber stream enters on the west edge and the result stream leaves on
# the east edge, both within the band, where the distributor and the
# collector stand. The register port, resets, scan and clocks are on the
# south edge, with clk at the middle, where the clock trunk rises through
# the centre channel to the band.
# signal pins whose names match a pattern, bus bits in index order
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} continue
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend found [list $name $index]
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# side pins alternate between M4 and M6, so that the band's height holds them
proc spread_side {names x from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set y [expr {$from + $step / 2}]
  set layers {M4 M6}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.192 0.032} -force_to_die_boundary
    set y [expr {$y + $step}]
    incr index
  }
}

proc spread_south {names from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set x [expr {$from + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set band_bottom [expr {($height - $::env(SPGEMM_BAND)) / 2}]
set band_top [expr {$band_bottom + $::env(SPGEMM_BAND)}]

# fiber input stream
set fiber [concat [ports s_axis_fiber_tvalid] [ports s_axis_fiber_tready] [ports s_axis_fiber_tlast] \
  [ports s_axis_fiber_tdest*] [ports s_axis_fiber_tuser*] [ports s_axis_fiber_tkeep*] [ports s_axis_fiber_tdata*]]
spread_side $fiber 0 $band_bottom $band_top

# result output stream
set result [concat [ports m_axis_result_tvalid] [ports m_axis_result_tready] [ports m_axis_result_tlast] \
  [ports m_axis_result_tid*] [ports m_axis_result_tuser*] [ports m_axis_result_tdata*]]
spread_side $result $width $band_bottom $band_top

# South edge. Each tile's chains leave and return beside its column, up the
# edge gap or channel to its west, and the top's chains, the register port,
# the resets and the clocks sit around the centre channel.
proc cluster {names middle pitch} {
  set from [expr {$middle - $pitch * [llength $names] / 2}]
  spread_south $names $from [expr {$from + $pitch * [llength $names]}]
}

proc tile_scan {tile} {
  set names {}
  for {set chain [expr {4 * $tile}]} {$chain < 4 * $tile + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

set pitch $::env(SPGEMM_TILE_PITCH)
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster spgemm_tile] getWidth]]
set x0 [expr {($width - 3 * $pitch - $tile_width) / 2}]
set channel [expr {$pitch - $tile_width}]
set middle [expr {$width / 2}]
set spacing 0.192
cluster [concat [tile_scan 0] [tile_scan 4]] [expr {$x0 / 2}] $spacing
cluster [concat [tile_scan 1] [tile_scan 5] scan_in\[32\] scan_out\[32\]] [expr {$x0 + $pitch - $channel / 2}] $spacing
cluster [concat [tile_scan 2] [tile_scan 6] scan_in\[34\] scan_out\[34\]] [expr {$x0 + 3 * $pitch - $channel / 2}] $spacing
cluster [concat [tile_scan 3] [tile_scan 7]] [expr {$width - $x0 / 2}] $spacing

set register [concat [ports s_axil_aresetn] [ports s_axil_aw*] [ports s_axil_w*] [ports s_axil_b*] \
  [ports s_axil_arvalid] [ports s_axil_arready] [ports s_axil_araddr*] [ports s_axil_r*] scan_in\[35\] scan_out\[35\]]
set control [list rst_n scan_en scan_in\[33\] scan_out\[33\]]
cluster $register [expr {$middle - 2.0 - $spacing * [llength $register] / 2}] $spacing
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name s_axil_aclk -layer M5 -location [list [expr {$middle - 1.0}] 0] -pin_size {0.024 0.192} -force_to_die_boundary
cluster $control [expr {$middle + 1.0 + $spacing * [llength $control] / 2}] $spacing
