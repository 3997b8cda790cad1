# The engine's Liberty is written from both levels' netlists and parasitics,
# with the tile as logic rather than as its own Liberty. The tile's view has
# scalar setup and hold checks, found at a zero input slew, and the engine's
# scan nets reach the tiles' scan_in pins with up to 600 ps of slew, so a
# view timed through the tile's Liberty read scan_in hold up to 121 ps above
# flat timing at SS and scan_out up to 24 ps early.
set corner $::env(HANDOFF_CORNER)

proc handoff_fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {ENGINE_NETLIST TILE_NETLIST ENGINE_SPEF TILE_SPEF ENGINE_SDC} {
  if {![file readable $::env($name)]} {
    handoff_fail "$name: cannot read $::env($name)"
  }
}

# one corner a session
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design spgemm_engine

set tiles {}
foreach cell [get_cells -filter "ref_name == spgemm_tile" *] {
  lappend tiles [get_full_name $cell]
}
if {[llength $tiles] != 8} {
  handoff_fail "expected 8 instances of spgemm_tile, found [llength $tiles]"
}

read_spef $::env(ENGINE_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
report_parasitic_annotation

# The views carry no driving cells and no output loads. Both are kept out
# from the start, because OpenSTA keeps the reduced parasitics of the first
# timing, and write_timing_model counts a driver on the clock port into
# every arc.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
rename set_load set_load_unused
proc set_load {args} {}
unset -nocomplain ::env(SPGEMM_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $::env(HANDOFF_LIB)]
write_timing_model -library_name spgemm_engine_$corner $::env(HANDOFF_LIB)
if {![file exists $::env(HANDOFF_LIB)] || [file size $::env(HANDOFF_LIB)] == 0} {
  handoff_fail "write_timing_model wrote no $::env(HANDOFF_LIB)"
}
puts "$::env(HANDOFF_LIB): spgemm_engine at $corner on [llength $tiles] tile instances"
