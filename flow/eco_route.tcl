# LLRT ECO routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LLRT_ECO_IN) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route every net again
# An incremental route on the routed database gave guides to every net, and
# the detailed router then laid new wires over the old ones (runs/008), so
# the repaired database is routed afresh: global route, then every signal
# wire destroyed, then a full detailed route.
set grt_args "-congestion_iterations 30 -verbose"
if { [info exists ::env(GLOBAL_ROUTE_ARGS)] } {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt {*}$grt_args
set destroyed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 956 "Destroyed the wires of $destroyed nets."

set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $report -verbose 1 -drc_report_iter_step 5]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $flag $::env($variable)
  }
}
detailed_route {*}$route_args

# Count the router's violations left
set violations 0
set stream [open $report r]
while { [gets $stream line] >= 0 } {
  if { [string match "violation type:*" [string trim $line]] } {
    incr violations
  }
}
close $stream
if { $violations > 0 } {
  utl::warn FLW 954 "The ECO's detailed route left $violations violations, see $report."
} else {
  utl::info FLW 955 "The ECO's detailed route left no violations."
}
if { ![design_is_routed] } {
  utl::error FLW 957 "The design has unrouted nets after the ECO's route."
}

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
