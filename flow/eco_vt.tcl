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
  utl::info FLW 709 [format "Threshold-swap ECO: worst setup slack %.1f ps at the slow corner before." \
    [sta::worst_slack -max]]
  global_route -start_incremental
  repair_timing -setup -setup_margin 10 -sequence "vt_swap" -skip_last_gasp -verbose

  # Swap the launching flops of the paths that still fail
  # Every SDF* cell is barred from the repair, so it never swaps a flop. In
  # run 015 every failing path started at one LVT flop whose clock came 93 ps
  # late, behind SLVT logic. The fast corner's hold is checked after the
  # swaps are made. Paths within 5 ps are taken too, since the final
  # extraction and sign-off's differ by a few picoseconds.
  set flop_margin 5.0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $flop_margin] {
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

  # Swap the capturing flops of the paths that still fail
  # An SLVT scan flop needs less setup time. The hold step checks the paths
  # into each swapped flop as well as those out of it.
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $flop_margin] {
    set end [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if { $end eq "" } {
      continue
    }
    set master [get_property $end ref_name]
    if { ![regexp {^(SDFH.*)_ASAP7_75t_(L|R)$} $master -> core] } {
      continue
    }
    set slack [get_property $path_end slack]
    replace_cell $end ${core}_ASAP7_75t_SL
    utl::info FLW 811 [format "Capturing flop %s: %s to %s_ASAP7_75t_SL, on a path at %.1f ps." \
      [get_full_name $end] $master $core $slack]
  }

  # Speed the balance buffers ahead of the launching flops that still fail
  # The tree stage delays each early register tree with LVT BUFx4 buffers
  # (clock_balance_*) until it ends within 65 ps of the latest register. In
  # run 016 the sequence update paths of both trackers started on such trees,
  # about 94 ps after their capturing flops' clock, and the logic between
  # was SLVT already. An SLVT buffer of the same footprint takes about 5 ps
  # off each stage at SS. The swaps stand only if the worst setup slack
  # improves, and the hold step checks the registers below them at FF.
  set wns_before [sta::worst_slack -max]
  set balance {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if { $start eq "" } {
      continue
    }
    set clock_pin [[sta::sta_to_db_inst $start] findITerm CLK]
    if { $clock_pin eq "NULL" } {
      continue
    }
    set net [$clock_pin getNet]
    while { $net ne "NULL" } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      if { [string match clock_balance_* [$driver getName]] && [regexp {_ASAP7_75t_(L|R)$} [[$driver getMaster] getName]] } {
        dict set balance [$driver getName] $driver
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set balance_masters {}
  foreach {name driver} $balance {
    set master [[$driver getMaster] getName]
    dict set balance_masters $name $master
    replace_cell [get_cells $name] [regsub {_ASAP7_75t_(L|R)$} $master _ASAP7_75t_SL]
  }
  set wns_after [sta::worst_slack -max]
  if { [dict size $balance] > 0 && $wns_after <= $wns_before } {
    foreach {name driver} $balance {
      replace_cell [get_cells $name] [dict get $balance_masters $name]
    }
    utl::info FLW 808 [format "Threshold-swap ECO: %d balance buffers to SLVT gave %.1f ps against %.1f ps, undone." \
      [dict size $balance] $wns_after $wns_before]
  } else {
    utl::info FLW 809 [format "Threshold-swap ECO: %d balance buffers to SLVT, worst setup slack %.1f ps from %.1f ps." \
      [dict size $balance] $wns_after $wns_before]
  }

  set out [open $plan w]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $before $name] } {
      utl::error FLW 711 "The threshold-swap repair added $name."
    }
    set old [dict get $before $name]
    if { $old eq $master } {
      continue
    }
    if { [core_name $old] ne [core_name $master] } {
      utl::error FLW 710 "$name changed from $old to $master, which is more than a threshold swap."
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
      utl::error FLW 715 "Cannot swap $name to $master_name."
    }
    set old [$inst getMaster]
    if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
      utl::error FLW 987 "$name: $master_name has another footprint than [$old getName]."
    }
    if { ![$inst swapMaster $master] } {
      utl::error FLW 716 "Swapping $name to $master_name failed."
    }
    incr swapped
  }
  close $stream
  set wires_after [wire_count $block]
  if { $wires_after != $wires } {
    utl::error FLW 983 "The threshold swaps changed the wiring: $wires nets had wires before, $wires_after after."
  }
  if { ![design_is_routed] } {
    utl::error FLW 714 "The threshold swaps left unrouted nets."
  }
  utl::info FLW 717 "Swapped $swapped cells; the wires of all $wires routed nets stand."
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
  # Return the lower of a slack and the worst of a search's paths
  # A search frees the paths of the one before it, so each is read at once.
  proc worst_hold { worst path_ends } {
    foreach path_end $path_ends {
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    return $worst
  }
  set stream [open $plan]
  set worst ""
  while { [gets $stream line] >= 0 } {
    set cell [get_cells [lindex [split $line " "] 0]]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set worst [worst_hold $worst [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1]]
    if { [string match SDF* [get_property $cell ref_name]] } {
      set inputs {}
      foreach input {D SI SE} {
        lappend inputs {*}[get_pins -quiet "[lindex [split $line " "] 0]/$input"]
      }
      set worst [worst_hold $worst [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1]]
    }
  }
  close $stream

  # Hold from the registers below swapped balance buffers
  # Their clock comes earlier, so the paths that they launch lose hold.
  set stream [open $plan]
  set below {}
  while { [gets $stream line] >= 0 } {
    set name [lindex [split $line " "] 0]
    if { ![string match clock_balance_* $name] } {
      continue
    }
    set nets [list [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      # Skip the tree's dummy loads, whose outputs drive no net
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if { [regexp {^(DFF|SDF)} $master] } {
          lappend below [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        } elseif { [string match BUF* $master] } {
          lappend nets [[[$iterm getInst] findITerm Y] getNet]
        } elseif { [string match ICG* $master] } {
          lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
        }
      }
    }
  }
  close $stream
  if { [llength $below] > 0 } {
    set worst [worst_hold $worst [find_timing_paths -path_delay min -from $below -group_path_count 1 -endpoint_path_count 1]]
    utl::info FLW 810 "Threshold-swap ECO: checked hold from [llength $below] registers below swapped balance buffers."
  }
  if { $worst eq "" } {
    utl::info FLW 969 "Threshold-swap ECO: no swap to check at the fast corner."
  } elseif { $worst < 0 } {
    utl::error FLW 968 [format "Threshold-swap ECO: hold from the swapped cells is %.1f ps at the fast corner." $worst]
  } else {
    utl::info FLW 707 [format "Threshold-swap ECO: hold from the swapped cells is at least %.1f ps at the fast corner." $worst]
  }
} else {
  utl::error FLW 708 "Unknown threshold-swap step $step."
}
