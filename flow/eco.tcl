# LLRT ECO

# Load one corner alone, as sign-off times it
# With both corners in one session the divided cfg_clk takes the slow
# corner's latency at the fast corner too, so hold is repaired in a session
# of the fast corner and setup in one of the slow corner.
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
read_sdc $::env(LLRT_SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set hold_margin 5
set setup_margin 0

# Extract the routed parasitics
proc extract_routed { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# Print the worst slack of this corner's check
proc worst { } {
  if { $::corner eq "fast" } {
    return [sta::worst_slack -min]
  }
  return [sta::worst_slack -max]
}

extract_routed 5_4_eco_${corner}_before
set before_slack [worst]
utl::info FLW 950 [format "ECO at the %s corner: worst %s slack %.1f ps before." $corner \
  [expr { $corner eq "fast" ? "hold" : "setup" }] $before_slack]
if { ($corner eq "fast" && $before_slack >= $hold_margin) || ($corner ne "fast" && $before_slack >= $setup_margin) } {
  utl::info FLW 951 "No violations: the database passes unchanged."
  write_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_OUT)
  exit
}

# Note each cell's master and place, to find what the repair touched
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics
# Fill comes out so that repair and legalization have room, and goes back
# once the touched nets are routed again.
remove_fillers
# Load the global route's guides first. Without them the incremental global
# route starts empty, routes every net again, and the detailed router then
# lays a second copy of every wire over the first.
read_guides $::env(RESULTS_DIR)/route.guide
global_route -start_incremental
# Bound the hold repair to 10% more cells, because the repair at global
# route ground without progress on a few scan inputs (runs/007).
if { $corner eq "fast" } {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
} else {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
}
# Legalize the new and resized cells
# Cells are not locked around this step. With every unchanged cell locked
# here, the detailed router routed every net again over its old wires
# (runs/008), and a test edit of one cell without the lock did not.
detailed_placement

# Reroute every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 952 "Rerouting [dict size $touched] nets."
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_${corner}_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Count the router's violations left
set violations 0
set stream [open $drc_report r]
while { [gets $stream line] >= 0 } {
  if { [string match "violation type:*" [string trim $line]] } {
    incr violations
  }
}
close $stream
if { $violations > 0 } {
  utl::warn FLW 954 "The ECO's detailed route left $violations violations, see $drc_report."
} else {
  utl::info FLW 955 "The ECO's detailed route left no violations."
}

# Fill again and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
extract_routed 5_4_eco_${corner}_after
utl::info FLW 953 [format "ECO at the %s corner: worst slack %.1f ps after." $corner [worst]]
write_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_OUT)
