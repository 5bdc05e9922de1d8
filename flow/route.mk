# LLRT clock tree and routing settings

# Clock tree: own hooks, with timing repair after the constraints are re-read
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LLRT_SDC_FILE = $(SDC_FILE)

# Hold margin of every repair from the floorplan on, the tree's and the
# global route's included. With both corners in one session the flow already
# sees hold misses that sign-off, one corner at a time, does not, and 20 ps
# put 18,000 scan inputs under the margin.
export HOLD_SLACK_MARGIN = 5

# Setup margin of every repair from the floorplan on. The routed parasitics
# took 38 ps more than the estimate that the repair after the tree works on
# (runs/010), and the global route's own repair is skipped.
export SETUP_SLACK_MARGIN = 30

# Global route: clock layers, and the flow's own hold view of the divided clock
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
