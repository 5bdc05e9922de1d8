# LLRT floorplan and placement settings

# Outline: an L around the PHY notch at the lower left (doc/floorplan.rst)
export DIE_AREA = 140.13 0  350.46 0  350.46 246.78  0 246.78  0 98.82  140.13 98.82
export CORE_AREA = 141.21 1.08  349.38 1.08  349.38 245.7  1.08 245.7  1.08 99.9  141.21 99.9
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 1
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
