# Nets that the detailed router laid far round their pins, routed again over
# their pins' box. scripts/net_detours.py lists the routed nets over the
# stage's ratio into SPGEMM_ECO_REROUTE_NETS. A detour costs setup where a
# small driver meets the wire: on final-engine-19, k_dim[16] ran 560.8 um for
# pins 72.4 um apart, round the band's middle, its INVx2 saw 114 fF and setup
# missed by 300 ps.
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
