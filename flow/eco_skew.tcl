# LLRT useful skew at the last repair

# Delay the clocks of the registers and clock gates still short of setup
# After the setup repair of run 020's last stage, nine Eh registers of
# dir_a_tracker stayed up to 8.6 ps short, on paths whose launch register
# sits behind two balance buffers and whose capture register on a hub
# without any. The sizing and threshold swaps had nothing left there. Each
# core_clk flip-flop still under the setup margin moves from its leaf net to
# a chain of delay buffers of its own, when every path that it launches
# keeps the margin after the delay and its clock still arrives no later than
# the latest core_clk register, so that the tree's spread and insertion stay
# as they were, and a register on a port path stays within sign-off's window
# around the mean arrival. A clock gate whose enable is short moves the same way, with
# the room of every flip-flop below it; run 021's global route left
# trc_a_ready 23.9 ps short at the enable of a gate copy on hub 3, which
# clocks the gate 129 ps before the port's reference register. The hold
# sessions that follow repair the hold that the delay takes from the paths
# into them.

# Delay cells and the delay that each added ahead of one flop of run 020's
# tree at SS, on a net without wire; a buffer that adds more than the room
# that it was chosen for steps down to a faster one.
set skew_cells {BUFx4_ASAP7_75t_R 39.0 BUFx4_ASAP7_75t_L 30.0 BUFx4_ASAP7_75t_SL 25.0 BUFx2_ASAP7_75t_SL 18.0}
set skew_stage 18.0
set skew_stages_max 2
set skew_rounds 2
set skew_count 0
set buffers 0
set moved 0
set block [ord::get_db_block]

# Find the latest core_clk register clock
set clock_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
if { [llength $clock_pins] == 0 } {
  utl::error FLW 728 "No core_clk register clock pins found."
}
set arrivals [lmap pin $clock_pins { get_property $pin arrival_max_rise }]
set latest [tcl::mathfunc::max {*}$arrivals]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
utl::info FLW 729 [format "core_clk register clocks: latest %.1f ps, mean %.1f ps over %d registers." \
  $latest $mean [llength $clock_pins]]

# Find the registers on port paths
# Sign-off holds them within 5% of the period or 30 ps of the mean clock
# arrival. A delay keeps them within the narrower, 30 ps after the mean.
# The flow leaves scan_en free, which sign-off holds low, so its paths to
# every flop are left out here.
set port_window 30.0
set port_registers {}
set data_inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
foreach path [find_timing_paths -path_delay max -from $data_inputs -group_path_count 100000 \
  -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if { ![get_property $pin is_port] } {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 100000 \
  -endpoint_path_count 20 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if { ![get_property $pin is_port] } {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
utl::info FLW 737 "[dict size $port_registers] cells on port paths."

# Return the clock pin of a flip-flop or a clock gate, or nothing for any other cell
proc skew_clock_pin { inst } {
  if { ![regexp {^(SDF|DFF|ICG)} [get_property $inst ref_name]] } {
    return ""
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] eq "CLK" } {
      return $pin
    }
  }
  return ""
}

# Return the flip-flops below a clock gate, through the tree's buffers and
# gates, or nothing when the gate also clocks any other cell, such as an SRAM
proc gated_registers { inst } {
  set found {}
  set queue [list [[[sta::sta_to_db_inst $inst] findITerm GCLK] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] } {
        lappend found [$load getName]
      } elseif { [regexp {^(BUF|INV|ICG)} $master] } {
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] } {
            lappend queue [$output getNet]
          }
        }
      } else {
        return {}
      }
    }
  }
  return $found
}

# Return the room of one flip-flop for a later clock, from the worst setup
# slack at its outputs, which is that of every path that it launches
proc register_room { name } {
  set inst [get_cells $name]
  set arrival [get_property [skew_clock_pin $inst] arrival_max_rise]
  set room [expr { $::latest - $arrival }]
  if { [dict exists $::port_registers [get_full_name $inst]] } {
    set room [expr { min($room, $::mean + $::port_window - $arrival) }]
  }
  set launch_slack 1e6
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] } {
      set launch_slack [expr { min($launch_slack, $slack) }]
    }
  }
  return [expr { min($launch_slack - $::setup_margin, $room) }]
}

set worst_start [sta::worst_slack -max]
for { set round 1 } { $round <= $skew_rounds } { incr round } {
  # Collect the cells under the margin, with the delay that each needs.
  # Any later timing query frees the path ends, so they are read at once.
  set needs {}
  set worst_before [sta::worst_slack -max]
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  foreach path $paths {
    set capture [get_property $path endpoint_clock]
    if { $capture eq "" || [get_name $capture] ne "core_clk" } {
      continue
    }
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if { [skew_clock_pin $inst] eq "" } {
      continue
    }
    set name [get_full_name $inst]
    set need [expr { $setup_margin - [get_property $path slack] }]
    if { ![dict exists $needs $name] || [dict get $needs $name] < $need } {
      dict set needs $name $need
    }
  }
  utl::info FLW 730 [format "Round %d: %d core_clk registers and gates under %.0f ps of setup slack, worst %.1f ps." \
    $round [dict size $needs] $setup_margin $worst_before]
  if { [dict size $needs] == 0 } {
    break
  }

  # Find the room of each gate and flip-flop, grouped by its clock net. A
  # flip-flop below a gate that moves waits for the next round.
  set groups {}
  set below {}
  foreach name [dict keys $needs] {
    set inst [get_cells $name]
    if { ![string match ICG* [get_property $inst ref_name]] } {
      continue
    }
    set registers [gated_registers $inst]
    set need [dict get $needs $name]
    if { [llength $registers] == 0 } {
      utl::info FLW 734 [format "%s: needs %.1f ps, clocks a cell that is not a flip-flop, left alone." $name $need]
      continue
    }
    set room [tcl::mathfunc::min {*}[lmap register $registers { register_room $register }]]
    if { $room < $skew_stage } {
      utl::info FLW 735 [format "%s: needs %.1f ps, room %.1f ps over its %d registers, left alone." \
        $name $need $room [llength $registers]]
      continue
    }
    foreach register $registers {
      dict set below $register 1
    }
    set clock_pin [skew_clock_pin $inst]
    dict lappend groups [[db_net_of $clock_pin] getName] \
      [list $clock_pin $need $room [get_property $clock_pin arrival_max_rise]]
  }
  foreach name [dict keys $needs] {
    set inst [get_cells $name]
    if { [string match ICG* [get_property $inst ref_name]] || [dict exists $below $name] } {
      continue
    }
    set clock_pin [skew_clock_pin $inst]
    set need [dict get $needs $name]
    set room [register_room $name]
    if { $room < $skew_stage } {
      utl::info FLW 731 [format "%s: needs %.1f ps, room %.1f ps, left alone." $name $need $room]
      continue
    }
    dict lappend groups [[db_net_of $clock_pin] getName] \
      [list $clock_pin $need $room [get_property $clock_pin arrival_max_rise]]
  }
  if { [dict size $groups] == 0 } {
    break
  }

  # Insert the delay chains, one for each clock net. Each buffer goes between
  # the loads and the buffer before it. The tool appends a number to the
  # names given, so the new net is found from a load.
  dict for {net_name members} $groups {
    set need [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
    set room [tcl::mathfunc::min {*}[lmap member $members { lindex $member 2 }]]
    set load_pins [lmap member $members { lindex $member 0 }]

    # Take the least delay that covers the need within the room, else the most within it
    set choice {}
    foreach {cell delay} $skew_cells {
      for { set stages 1 } { $stages <= $skew_stages_max } { incr stages } {
        set total [expr { $stages * $delay }]
        if { $total > $room } {
          continue
        }
        set covers [expr { $total >= $need }]
        if { $choice eq "" } {
          set choice [list $cell $stages $total $covers]
          continue
        }
        lassign $choice best_cell best_stages best_total best_covers
        if { ($covers && (!$best_covers || $total < $best_total)) || (!$covers && !$best_covers && $total > $best_total) } {
          set choice [list $cell $stages $total $covers]
        }
      }
    }
    if { $choice eq "" } {
      continue
    }
    lassign $choice cell stages total covers
    set sx 0.0
    set sy 0.0
    foreach pin $load_pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set x [expr { $sx / [llength $load_pins] / [$block getDbUnitsPerMicron] }]
    set y [expr { $sy / [llength $load_pins] / [$block getDbUnitsPerMicron] }]
    set before [tcl::mathfunc::min {*}[lmap member $members { lindex $member 3 }]]
    set source_net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
    set chain {}
    for { set k 0 } { $k < $stages } { incr k } {
      insert_buffer -buffer_cell $cell -load_pins $load_pins -location [list $x $y] \
        -buffer_name "clock_skew_$skew_count" -net_name "clock_skew_net_$skew_count"
      set net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
      $net setSigType CLOCK
      lappend chain [get_cells [[[$net getFirstOutput] getInst] getName]]
      incr skew_count
    }

    # Step the chain down to faster cells while it adds more than the room
    set after [tcl::mathfunc::min {*}[lmap pin $load_pins { get_property $pin arrival_max_rise }]]
    set faster [lrange $skew_cells [expr { [lsearch $skew_cells $cell] + 2 }] end]
    foreach {faster_cell delay} $faster {
      if { $after - $before <= $room } {
        break
      }
      foreach buffer $chain {
        replace_cell $buffer $faster_cell
      }
      set cell $faster_cell
      set after [tcl::mathfunc::min {*}[lmap pin $load_pins { get_property $pin arrival_max_rise }]]
    }
    # Take a chain out again that still adds more than the room, so that
    # the launched paths keep their margin and the tree its spread
    if { $after - $before > $room } {
      utl::info FLW 736 [format "%s: the delay chain adds %.1f ps against %.1f ps of room, taken out." \
        $net_name [expr { $after - $before }] $room]
      foreach pin $load_pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $source_net
      }
      foreach buffer $chain {
        set inst [sta::sta_to_db_inst $buffer]
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
      }
      continue
    }
    incr moved [llength $load_pins]
    incr buffers [llength $chain]
    utl::info FLW 732 [format "%s: %d clock pins behind %d %s, needing up to %.1f ps with %.1f ps of room, clock %.1f to %.1f ps." \
      $net_name [llength $load_pins] $stages $cell $need $room $before $after]
  }
}
utl::info FLW 733 [format "Delayed %d clock pins with %d buffers; worst setup slack %.1f ps before, %.1f ps after, new nets unextracted." \
  $moved $buffers $worst_start [sta::worst_slack -max]]
