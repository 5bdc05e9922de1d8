# LLRT setup repair at global route

source $::env(FLOW_DIR)/setup.tcl

# Repair setup on the global route's parasitics
# Run 014 reached global route at -48.6 ps of setup at SS on tracker B's
# sequence update and the AXI4-Lite read data, and the ECO on the routed
# database can only swap and size (runs/013 left -23.0 ps there). Setup
# alone is repaired here, with buffering, and hold is left to the ECO, since
# hold repair on these parasitics ground without progress (runs/006, 007).
# repair_design first mends the slew of wires that the tree stage drew, such
# as the reset into the cfg_clk divider beside the clock pin.
set setup_margin 10
estimate_parasitics -global_routing
utl::info FLW 985 [format "Global route: worst setup slack %.1f ps before the repair." [sta::worst_slack -max]]
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
global_connect
estimate_parasitics -global_routing
utl::info FLW 986 [format "Global route: worst setup slack %.1f ps after the repair." [sta::worst_slack -max]]
