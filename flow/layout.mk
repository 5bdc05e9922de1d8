# LLRT floorplan and placement settings

# Outline: an L around the PHY notch at the lower left (doc/floorplan.rst)
export DIE_AREA = 145.53 0  363.96 0  363.96 256.23  0 256.23  0 102.6  145.53 102.6
export CORE_AREA = 146.61 1.08  362.88 1.08  362.88 255.15  1.08 255.15  1.08 103.68  146.61 103.68
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# Placement
export PLACE_DENSITY = 0.62
# The floorplan fixes a buffer at every data pin (flow/port_buffers.tcl)
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export SKIP_REPORT_METRICS = 1
export TNS_END_PERCENT = 100
