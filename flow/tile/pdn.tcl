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
