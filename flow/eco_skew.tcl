# LLRT useful skew at the last repair

# Delay the clocks of the registers still short of setup
# After the setup repair of run 020's last stage, nine Eh registers of
# dir_a_tracker stayed up to 8.6 ps short, on paths whose launch register
# sits behind two balance buffers and whose capture register on a hub
# without any. The sizing and threshold swaps had nothing left there. Each
# core_clk register still under the setup margin moves from its leaf net to
# a chain of delay buffers of its own, when every path that it launches
# keeps the margin after the delay and its clock still arrives no later than
# the latest core_clk register, so that the tree's spread and insertion stay
# as they were. The hold sessions that follow repair the hold that the delay
# takes from the paths into it. One BUFx4 of the tree's own kind added 29 to
# 37 ps on run 020's database.
set skew_cell BUFx4_ASAP7_75t_L
set skew_stage 30.0
set skew_stages_max 2
set skew_rounds 2
set skew_count 0
set moved 0
set block [ord::get_db_block]

# Find the latest core_clk register clock
set clock_pins [all_registers -clock core_clk -edge_triggered -clock_pins]
if { [llength $clock_pins] == 0 } {
  utl::error FLW 728 "No core_clk register clock pins found."
}
set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
utl::info FLW 729 [format "Latest core_clk register clock: %.1f ps over %d registers." $latest [llength $clock_pins]]

# Return the clock pin of a flip-flop, or nothing for any other cell
proc register_clock_pin { inst } {
  if { ![regexp {^(SDF|DFF)} [get_property $inst ref_name]] } {
    return ""
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin lib_pin_name] eq "CLK" } {
      return $pin
    }
  }
  return ""
}

set worst_start [sta::worst_slack -max]
for { set round 1 } { $round <= $skew_rounds } { incr round } {
  # Collect the registers under the margin, with the delay that each needs.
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
    if { [register_clock_pin $inst] eq "" } {
      continue
    }
    set name [get_full_name $inst]
    set need [expr { $setup_margin - [get_property $path slack] }]
    if { ![dict exists $needs $name] || [dict get $needs $name] < $need } {
      dict set needs $name $need
    }
  }
  utl::info FLW 730 [format "Round %d: %d core_clk registers under %.0f ps of setup slack, worst %.1f ps." \
    $round [dict size $needs] $setup_margin $worst_before]
  if { [dict size $needs] == 0 } {
    break
  }

  # Find the room of each register, grouped by its leaf net
  set groups {}
  foreach name [dict keys $needs] {
    set inst [get_cells $name]
    set clock_pin [register_clock_pin $inst]
    set arrival [get_property $clock_pin arrival_max_rise]
    set launch [find_timing_paths -path_delay max -from $inst -group_path_count 1 -endpoint_path_count 1]
    set launch_slack [expr { [llength $launch] > 0 ? [get_property [lindex $launch 0] slack] : 1e6 }]
    set room [expr { min($launch_slack - $setup_margin, $latest - $arrival) }]
    set need [dict get $needs $name]
    if { $room < $skew_stage } {
      utl::info FLW 731 [format "%s: needs %.1f ps, room %.1f ps (launch slack %.1f ps, clock %.1f ps), left alone." \
        $name $need $room $launch_slack $arrival]
      continue
    }
    dict lappend groups [[db_net_of $clock_pin] getName] [list $clock_pin $need $room $arrival]
  }
  if { [dict size $groups] == 0 } {
    break
  }

  # Insert the delay chains, one for each leaf net. Each buffer goes between
  # the loads and the buffer before it. The tool appends a number to the
  # names given, so the new net is found from a load.
  dict for {net_name members} $groups {
    set need [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
    set room [tcl::mathfunc::min {*}[lmap member $members { lindex $member 2 }]]
    set stages [expr { min($skew_stages_max, int(ceil($need / $skew_stage)), int(floor($room / $skew_stage))) }]
    set load_pins [lmap member $members { lindex $member 0 }]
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
    for { set k 0 } { $k < $stages } { incr k } {
      insert_buffer -buffer_cell $skew_cell -load_pins $load_pins -location [list $x $y] \
        -buffer_name "clock_skew_$skew_count" -net_name "clock_skew_net_$skew_count"
      [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] setSigType CLOCK
      incr skew_count
    }
    set after [tcl::mathfunc::min {*}[lmap pin $load_pins { get_property $pin arrival_max_rise }]]
    incr moved [llength $load_pins]
    utl::info FLW 732 [format "%s: %d registers behind %d delay buffers, needing up to %.1f ps with %.1f ps of room, clock %.1f to %.1f ps." \
      $net_name [llength $load_pins] $stages $need $room $before $after]
  }
}
utl::info FLW 733 [format "Delayed %d register clocks with %d buffers; worst setup slack %.1f ps before, %.1f ps after, new nets unextracted." \
  $moved $skew_count $worst_start [sta::worst_slack -max]]
