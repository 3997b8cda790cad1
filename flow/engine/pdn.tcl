# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 landings on the tiles
# Every tile sees its M7 straps at the same local x, with the tile's centre
# line midway between a VSS strap and the VDD strap east of it. The tile's
# own drop analysis is fed at exactly these landings, so they must not move
# from one tile to the next. The solver draws a tile's current at its centre
# line on every M6 pin, so each rail's pair of straps closes in on that line:
# 5.2 mV of the engine's drop lay in the M6 pins with the pair 5.4 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The kit's widest M7 is 0.64 um (M7.W.2): straps of 1.0 um gave 254 of
# sign-off's DRC markers at final-engine-10. A strap of 0.62 um with 0.68 um
# between the pair keeps each rail's centre line 0.65 um from the tile's.
set strap_width 0.62
set strap_spacing 0.68
set strap_pitch 5.4
set period [expr {round($strap_pitch * $dbu)}]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spgemm_tile"} {
    lappend tiles $inst
  }
}
set west [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMin}]] 0]
foreach tile $tiles {
  if {([[$tile getBBox] xMin] - $west) % $period != 0} {
    utl::error FLW 951 "Tile [$tile getName] is not a whole number of M7 strap periods from the west column."
  }
}
set step [expr {round(($strap_width + $strap_spacing) * $dbu)}]
set tile_width [[[lindex $tiles 0] getMaster] getWidth]
set ground_x [expr {$west + $tile_width / 2 - $step / 2}]
set offset [expr {($ground_x - [[$block getCoreArea] xMin]) % $period}]

# pdngen lays no strap before the offset, so a power strap west of the
# first ground strap would be lost.
if {$offset + $step >= $period} {
  utl::error FLW 952 "The first M7 power strap would fall before the grid's offset."
}
set strap_offset [expr {$offset / double($dbu)}]

# Rails and M5/M6 straps feed the band and channels, M7 straps cross the
# tiles and land on their M6 supply pins, and an M8/M9 mesh above carries
# power only.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset \
  -starts_with GROUND
# M8 and M9 are thin for top layers (about 0.4 ohm a square at sign-off),
# and each rail is fed at one point every 50 um, so the mesh's spreading
# resistance sets most of the top's drop. The kit asks 1 um of spacing
# beside straps of 1 um or more, and two cuts a via from 1.805 um. Straps of
# 1.5 um every 5 um per rail cover 60% of each layer.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via arrays at the tool's default pitch break the rules: V6 cuts stand 34 nm
# apart where the deck needs 45, and V8 arrays fail sign-off's trace of the
# GDS wires. V7 keeps the LEF's own 46 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: the M7 straps land on each tile's M6 supply pins
define_pdn_grid -name tile -macro -cells spgemm_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
