# LLRT threshold-swap ECO

# Swap thresholds on the routed database
# The fresh route of the ECO stage takes a few picoseconds of setup from
# paths that its repair left just above the margin (runs/012). A swap keeps
# each cell's footprint and pins, so the routing stands as it is and only
# the GDS changes. The repair's own edits drop the wires of every net on a
# swapped cell (42 nets for 15 swaps in run 012), so one session finds the
# swaps and a second one, with no timer and no router, makes them.
set step $::env(LLRT_VT_STEP)
set plan $::env(RESULTS_DIR)/5_5_vt_swaps.txt
proc wire_count { block } {
  set count 0
  foreach net [$block getNets] {
    if { [$net getWire] ne "NULL" } {
      incr count
    }
  }
  return $count
}
proc core_name { master } {
  regsub {_ASAP7_75t_[A-Z]+$} $master ""
}

if { $step eq "plan" } {
  # Find the swaps at the slow corner
  source $::env(FLOW_DIR)/liberty.tcl
  llrt_read_liberty $::env(SLOW_LIB_FILES)
  read_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_IN)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/$::env(LLRT_ECO_SPEF)
  read_sdc $::env(LLRT_SDC_FILE)
  set_dont_use $::env(DONT_USE_CELLS)
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  utl::info FLW 980 [format "Threshold-swap ECO: worst setup slack %.1f ps at the slow corner before." \
    [sta::worst_slack -max]]
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -sequence "vt_swap" -skip_last_gasp -verbose

  # Swap the launching flops of the paths that still fail
  # Every SDF* cell is barred from the repair, so it never swaps a flop. In
  # run 015 every failing path started at one LVT flop whose clock came 93 ps
  # late, behind SLVT logic. The fast corner's hold is checked after the
  # swaps are made.
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if { $start eq "" } {
      continue
    }
    set master [get_property $start ref_name]
    if { ![regexp {^(SDFH.*)_ASAP7_75t_(L|R)$} $master -> core] } {
      continue
    }
    set slack [get_property $path_end slack]
    replace_cell $start ${core}_ASAP7_75t_SL
    utl::info FLW 978 [format "Launching flop %s: %s to %s_ASAP7_75t_SL, on a path at %.1f ps." \
      [get_full_name $start] $master $core $slack]
  }
  set out [open $plan w]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $before $name] } {
      utl::error FLW 982 "The threshold-swap repair added $name."
    }
    set old [dict get $before $name]
    if { $old eq $master } {
      continue
    }
    if { [core_name $old] ne [core_name $master] } {
      utl::error FLW 981 "$name changed from $old to $master, which is more than a threshold swap."
    }
    puts $out "$name $master"
    incr swapped
  }
  close $out
  utl::info FLW 984 [format "Threshold-swap ECO: %d swaps found, worst setup slack %.1f ps at the slow corner after." \
    $swapped [sta::worst_slack -max]]
} elseif { $step eq "apply" } {
  # Make the swaps on the routed database
  read_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_IN)
  set block [ord::get_db_block]
  set wires [wire_count $block]
  set stream [open $plan]
  set swapped 0
  while { [gets $stream line] >= 0 } {
    # Split the line as text: a name keeps the backslashes of its brackets
    lassign [split $line " "] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if { $inst eq "NULL" || $master eq "NULL" } {
      utl::error FLW 986 "Cannot swap $name to $master_name."
    }
    set old [$inst getMaster]
    if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
      utl::error FLW 987 "$name: $master_name has another footprint than [$old getName]."
    }
    if { ![$inst swapMaster $master] } {
      utl::error FLW 988 "Swapping $name to $master_name failed."
    }
    incr swapped
  }
  close $stream
  set wires_after [wire_count $block]
  if { $wires_after != $wires } {
    utl::error FLW 983 "The threshold swaps changed the wiring: $wires nets had wires before, $wires_after after."
  }
  if { ![design_is_routed] } {
    utl::error FLW 985 "The threshold swaps left unrouted nets."
  }
  utl::info FLW 989 "Swapped $swapped cells; the wires of all $wires routed nets stand."
  write_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_OUT)
} elseif { $step eq "hold" } {
  # Check hold at the fast corner on the swapped database
  # The swaps judged setup at the slow corner alone, and a faster flop or
  # gate takes hold slack at every corner.
  source $::env(FLOW_DIR)/liberty.tcl
  llrt_read_liberty $::env(FAST_LIB_FILES)
  read_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_OUT)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/$::env(LLRT_ECO_SPEF)
  read_sdc $::env(LLRT_SDC_FILE)
  set stream [open $plan]
  set worst ""
  while { [gets $stream line] >= 0 } {
    set outputs [get_pins -of_objects [get_cells [lindex [split $line " "] 0]] -filter "direction == output"]
    foreach path_end [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  close $stream
  if { $worst eq "" } {
    utl::info FLW 969 "Threshold-swap ECO: no swap to check at the fast corner."
  } elseif { $worst < 0 } {
    utl::error FLW 968 [format "Threshold-swap ECO: hold from the swapped cells is %.1f ps at the fast corner." $worst]
  } else {
    utl::info FLW 969 [format "Threshold-swap ECO: hold from the swapped cells is at least %.1f ps at the fast corner." $worst]
  }
} else {
  utl::error FLW 979 "Unknown threshold-swap step $step."
}
