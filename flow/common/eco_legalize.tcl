# Legalization after the route stage's ECO (flow/common/eco_route.tcl),
# scripted for the run whose ECO resized cells that it had locked: their
# larger footprints overlapped neighbours, and the filler step's placement
# check stopped on them. Every cell is legalized; since the router's
# incremental mode crashed on this database after broken connections on
# nets it had not touched, every signal net is routed again, globally and
# then in detail, and the database is written back as the route stage's
# result. Its input is the route stage's result, kept as
# 5_2_route_before_legalize.odb.
source $::env(SCRIPTS_DIR)/load.tcl
if {![file exists $::env(RESULTS_DIR)/5_2_route_before_legalize.odb]} {
  file copy $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_before_legalize.odb
}
load_design 5_2_route_before_legalize.odb 5_1_grt.sdc
set block [ord::get_db_block]

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
    incr moved
  }
}

source [file join [file dirname [info script]] signal_wires.tcl]
set destroyed [destroy_signal_wires $block]
utl::info FLW 964 "Legalization: $moved cells moved; wires of $destroyed nets removed, to be routed again."

set_propagated_clock [all_clocks]
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_legalize.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
