# LLRT ECO repair

# Load one corner alone, as sign-off times it
# With both corners in one session the divided cfg_clk takes the slow
# corner's latency at the fast corner too, which read func hold 192 ps short
# on the routed database, so each check is repaired at its own corner.
set corner $::env(LLRT_ECO_CORNER)
if { $corner eq "fast" } {
  set libs $::env(FAST_LIB_FILES)
} else {
  set libs $::env(SLOW_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set mode $::env(LLRT_ECO_MODE)

# Read the mode's constraints
# Shift is repaired as sign-off times it, with scan_en held high, so that
# only the shift paths and the ports get hold buffers.
if { $mode eq "shift" } {
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::env(LLRT_SHIFT_SDC)
} else {
  read_sdc $::env(LLRT_SDC_FILE)
}
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(RESULTS_DIR)/$::env(LLRT_ECO_SPEF)

set setup_margin 10
set hold_margin 5
proc worst { } {
  if { $::corner eq "fast" } {
    return [sta::worst_slack -min]
  }
  return [sta::worst_slack -max]
}
set check [expr { $corner eq "fast" ? "hold" : "setup" }]
utl::info FLW 950 [format "ECO in %s mode at the %s corner: worst %s slack %.1f ps before." \
  $mode $corner $check [worst]]

# Repair on the routed parasitics
# The global router is started first, because every cell edit calls on it
# and crashes without it. It holds no routes in this session, and setup
# buffering builds its trees from them (RSZ-0074), so setup repair keeps to
# threshold swaps and sizing. Hold repair is bounded to 10% more cells,
# because the repair at global route ground without progress on a few scan
# inputs (runs/007).
global_route -start_incremental
if { $corner eq "fast" } {
  # Keep the buffers placed when the repair reaches its bound (RSZ-0060)
  if { [catch { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose } message] } {
    utl::warn FLW 952 "Hold repair stopped: $message"
  }
} else {
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap sizeup" -skip_last_gasp -verbose
}

# Legalize the new and resized cells
detailed_placement
check_placement
global_route -end_incremental
global_connect
utl::info FLW 951 [format "ECO in %s mode at the %s corner: worst %s slack %.1f ps after, on the old parasitics." \
  $mode $corner $check [worst]]
write_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_OUT)
