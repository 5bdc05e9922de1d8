# LLRT ECO incremental routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LLRT_ECO_IN) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Return the length and shape count of every wire
proc wire_sums { block } {
  set sums {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set wire [$net getWire]
    dict set sums [$net getName] [list [$wire count] [$wire getLength]]
  }
  return $sums
}

# Find the nets that the repair opened
# Each session of flow/eco.tcl ends with global_route -end_incremental,
# which destroys the wire of every net whose pins the session changed or
# moved and routes that net globally. Every other net keeps its wire.
set open 0
set unguided {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] ne "NULL" || [$net getTermCount] < 2 } {
    continue
  }
  incr open
  if { [llength [$net getGuides]] == 0 } {
    lappend unguided [$net getName]
  }
}
if { [llength $unguided] > 0 } {
  utl::error FLW 990 "[llength $unguided] unrouted nets have no route guides, such as [lindex $unguided 0]."
}
set kept [wire_sums $block]
utl::info FLW 991 "Routing $open nets in detail, [dict size $kept] nets keep their wires."

# Route the opened nets
# The router leaves every net that has a wire alone in its first three
# passes and routes only the others. From the fourth pass it may rip up any
# net with guides that takes part in a violation, so the unchanged nets
# keep their guides.
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $report -verbose 1 -drc_report_iter_step 5]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $flag $::env($variable)
  }
}
set start [clock seconds]
detailed_route {*}$route_args
utl::info FLW 992 "The ECO's detailed route took [expr { [clock seconds] - $start }] s."

# Reroute the nets of the router's violations, as after the main route
source $::env(FLOW_DIR)/drc_cleanup.tcl
set cleanup_args [list -verbose 1]
foreach {variable flag} {OR_SEED -or_seed OR_K -or_k} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend cleanup_args $flag $::env($variable)
  }
}
set violations [llrt_cleanup_violations $report $::env(REPORTS_DIR)/5_4_eco_cleanup_drc.rpt $cleanup_args]
if { $violations > 0 } {
  utl::error FLW 993 "The ECO's route left $violations violations after clean-up."
} else {
  utl::info FLW 994 "The ECO's route left no violations."
}
if { ![design_is_routed] } {
  utl::error FLW 995 "The design has unrouted nets after the ECO's route."
}

# Count the kept wires that the router changed
set after [wire_sums $block]
set changed 0
dict for {name sums} $kept {
  if { ![dict exists $after $name] || [dict get $after $name] ne $sums } {
    incr changed
  }
}
utl::info FLW 996 "Of [dict size $kept] wires kept, $changed were routed again."

# Fill and connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
