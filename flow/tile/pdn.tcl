# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps; the tile's supply pins are its M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A row that ends at a macro's halo is fed from one side only, along 18 nm
# rails: with M5 straps every 5.4 um, a clock root buffer at such an end
# dropped 5.5 mV. Straps every 3.6 um shorten the worst span by a third.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# A row that ends beside a macro, or at the core's edge, gets a strap pair over
# its last half micron, so that no cell there is fed along the 18 nm rails from
# a strap up to 3.6 um away. A pair within half a micron of a regular strap is
# left out, and two row ends closer than that share one pair.
set spgemm_core [[ord::get_db_block] getCoreArea]
set spgemm_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set spgemm_core_x [expr {[$spgemm_core xMin] / double($spgemm_dbu)}]
set spgemm_row_straps {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  lappend spgemm_row_straps [expr {[$box xMin] / double($spgemm_dbu) + 0.188}]
  lappend spgemm_row_straps [expr {[$box xMax] / double($spgemm_dbu) - 0.5}]
}
set spgemm_placed {}
foreach x [lsort -real -unique $spgemm_row_straps] {
  set offset [expr {$x - $spgemm_core_x}]
  set regular [expr {fmod($offset - 0.3, 3.6)}]
  if {$regular < 0.5 || $regular > 3.1} { continue }
  if {[llength $spgemm_placed] > 0 && $x - [lindex $spgemm_placed end] < 0.5} { continue }
  lappend spgemm_placed $x
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset [format %.3f $offset] -number_of_straps 1
}
puts "row-end M5 strap pairs: [llength $spgemm_placed]"
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' M4 supply pins run across each macro, and the M5 straps that
# pass over the macro land on them.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

# Only one strap of each rail crosses a fence memory or a result bank at the
# core's pitch, and the fence memories then dropped 2% along their M4 pins.
# These macros get straps of their own, a pair every 1.08 um.
define_pdn_grid -name small_sram -macro -cells {fakeram7_64x21 fakeram7_256x32} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid small_sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid small_sram -layers {M4 M5}
add_pdn_connect -grid small_sram -layers {M5 M6}
