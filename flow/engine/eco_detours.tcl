# Nets that the detailed router laid far round their pins, routed again over
# their pins' box. After final-engine-19's route stage, k_dim[16] ran 560.8 um
# for pins 72.4 um apart, round the band's middle, and its INVx2 driver saw
# 114 fF: setup missed by 300 ps. The route stage's ECO replaces only global
# routes over seven times the pins' half perimeter plus 20 um; the routed
# nets over SPGEMM_ECO_REROUTE_RATIO times it are listed by
# scripts/net_detours.py into SPGEMM_ECO_REROUTE_NETS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set common [file join [file dirname [file normalize [info script]]] .. common]
source $common/eco_guides.tcl
source $common/signal_wires.tcl

set file [open $::env(SPGEMM_ECO_REROUTE_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set block [ord::get_db_block]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Detour ECO: no net $name."
  }
  lappend nets $net
}
utl::info FLW 997 "Detour ECO: [llength $nets] nets routed again over their pins' box."
if {[llength $nets] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_detours.odb
  eco_route_again $nets "Detour ECO"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
