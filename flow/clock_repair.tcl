# LLRT timing repair after the clock tree

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]

# Free the trunk nets for the repairs below
foreach net [lrange $::llrt_trunk_nets 1 end] {
  unset_dont_touch [get_nets $net]
}

# Keep the built tree for a restart of this step
if { [info exists ::env(LLRT_CTS_SNAPSHOT)] } {
  write_db $::env(LLRT_CTS_SNAPSHOT)
}

# Tell clock buffers from other cells
proc is_clock_buffer { inst } {
  return [string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]
}

proc is_flop { inst } {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# Return the driving instance of a net, or ""
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the nets of a clock tree below a net, through buffers only, as a
# list of {level net}. A clock gate or register ends a branch.
proc tree_nets { root } {
  set found [list [list 0 $root]]
  set next [list $root]
  set level 0
  while { [llength $next] > 0 } {
    incr level
    set below {}
    foreach net $next {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]] } {
          continue
        }
        set output [[$iterm getInst] findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend below [$output getNet]
          lappend found [list $level [$output getNet]]
        }
      }
    }
    set next $below
  }
  return $found
}

# Return the nets of a tree that drive flops
proc leaf_nets { root } {
  set leaves {}
  foreach entry [tree_nets $root] {
    set net [lindex $entry 1]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [is_flop [$iterm getInst]] } {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Return the location of a net's driver, or of its block pin
proc driver_xy { net } {
  set driver [net_driver $net]
  if { $driver ne "" } {
    lassign [[$driver findITerm Y] getAvgXY] ok x y
    if { $ok } {
      return [list $x $y]
    }
    set box [$driver getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return {0 0}
}

# Return the net of a list whose driver is nearest a point
proc nearest_net { nets x y } {
  set best ""
  set best_distance 0
  foreach net $nets {
    lassign [driver_xy $net] net_x net_y
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Hang the SRAM clock pins on the register tree
# Each SRAM gets a clock buffer beside its clock pin, first fed from the net
# that drives the nearest register leaf and moved below once the tree is
# timed, so the pin is clocked with the flops around it. A leaf of the tree
# would carry the long wire to the pin.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set sram_buffers {}
foreach entry $::llrt_sram_clocks {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if { [dict exists $sram_buffers $inst_name] } {
    $iterm connect [dict get $sram_buffers $inst_name]
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set leaf [nearest_net [leaf_nets [$block findNet $net_name]] $x $y]
  if { $leaf eq "" } {
    utl::error FLW 922 "No clock leaf below $net_name for $inst_name/$pin_name."
  }
  set feed [[[net_driver $leaf] findITerm A] getNet]
  set index [dict size $sram_buffers]
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clkbuf_$index"]
  set clock_net [odb::dbNet_create $block "sram_clknet_$index"]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  set box [$inst getBBox]
  if { $x < ([$box xMin] + [$box xMax]) / 2 } {
    set x [expr { [$box xMin] - [llrt::dbu 3.0] }]
  } else {
    set x [expr { [$box xMax] + [llrt::dbu 1.0] }]
  }
  $buffer setLocation [expr { int($x) }] [expr { int($y) }]
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $inst_name $clock_net
  utl::info FLW 923 "$inst_name/$pin_name takes sram_clkbuf_$index from [$feed getName]."
}

# Check that the cfg_clk divider hangs on the side net beside the root
# flow/clock_trunk.tcl hangs the divider on a buffer beside the root driver at the
# pin, so cfg_clk carries no core_clk branch.
set divider [net_driver [[[$block findInst u_clock_reset.u_cfg_clk_root] findITerm A] getNet]]
while { $divider ne "" && [$divider findITerm CLK] eq "NULL" } {
  set divider [net_driver [[$divider findITerm A] getNet]]
}
if { $divider eq "" } {
  utl::error FLW 924 "No flop found ahead of the cfg_clk root buffer."
}
set divider_clock [$divider findITerm CLK]
if { [$divider_clock getNet] ne $::llrt_side_net } {
  utl::error FLW 925 "The cfg_clk divider is on [[$divider_clock getNet] getName], not on the side net beside the root."
}
utl::info FLW 926 "[$divider getName]/CLK is on the side net [[$divider_clock getNet] getName]."
global_connect

# Re-read the constraints with the tree built
# Propagated clocks, and port budgets from each clock's mean arrival at its
# registers, replace the ideal clocks of placement.
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(LLRT_SDC_FILE)
source $::env(FLOW_DIR)/hold_view.tcl
estimate_parasitics -placement

# Map the tree's database pins to timing pins
set ::timing_pin {}
foreach pattern {BUFx* ICGx* DFF* SDF*} {
  foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
    foreach pin [get_pins -of_objects $cell] {
      dict set ::timing_pin [sta::sta_to_db_pin $pin] $pin
    }
  }
}

# Return the arrival of a net's driver output in ps, late at the slow
# corner (max) or early at the fast corner (min), or "" for a driver that is
# not a buffer, gate or flop
proc driver_arrival { net { side max } } {
  set driver [net_driver $net]
  if { $driver eq "" || [$driver findITerm Y] eq "NULL" || ![dict exists $::timing_pin [$driver findITerm Y]] } {
    return ""
  }
  return [get_property [dict get $::timing_pin [$driver findITerm Y]] arrival_${side}_rise]
}

# Return the mean arrival at the flops on the leaves below a net, and below
# the clock gates that it reaches
proc flop_mean { root { side max } } {
  set sum 0.0
  set count 0
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach entry [tree_nets $net] {
      foreach iterm [[lindex $entry 1] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [is_flop $inst] } {
          set sum [expr { $sum + [get_property [dict get $::timing_pin $iterm] arrival_${side}_rise] }]
          incr count
        } elseif { [string match ICG* [[$inst getMaster] getName]] } {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

# Return the block pin or gate output net at the top of a clock tree
proc tree_root { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" || ![is_clock_buffer $driver] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the clock pins of the flops on the tree below a net
proc flop_pins { root } {
  set pins {}
  foreach entry [tree_nets $root] {
    foreach iterm [[lindex $entry 1] getITerms] {
      if { [$iterm isInputSignal] && [is_flop [$iterm getInst]] } {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Return the earliest and latest arrival from the core_clk pin over a list of
# clock pins, late at the slow corner, as the clock report counts them
proc arrival_range { pins } {
  set port [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
  set arrivals [lmap iterm $pins { expr { [get_property [dict get $::timing_pin $iterm] arrival_max_rise] - $port } }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Balance the region trees of core_clk
# With a list of nets the builder balances no net against another, so the
# registers below each register tap and below each clock gate end at their own
# depth. Delay the head of each early tree with buffers until its earliest
# register lies within 55 ps of the latest register of all, without passing
# that latest register. The global route spread the registers by 8.5 ps more
# than this estimate in run 018, and its skew must be at most 70 ps before
# the detailed route, 10 ps inside the specification's 80 ps.
set balance_groups {}
foreach tap $::llrt_clock_taps {
  set tap_net [$block findNet $tap]
  set pins [flop_pins $tap_net]
  if { [llength $pins] > 0 } {
    lappend balance_groups [list "$tap registers" [list [[net_driver $tap_net] findITerm A]] $pins]
  }
}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]]
    || [[$inst findITerm CLK] getNet] eq "NULL"
    || [[[$inst findITerm CLK] getNet] getName] ni $::llrt_trunk_nets } {
    continue
  }
  set pins [flop_pins [[$inst findITerm GCLK] getNet]]
  if { [llength $pins] > 0 } {
    lappend balance_groups [list [$inst getName] [list [$inst findITerm CLK]] $pins]
  }
}
set balance_band 55.0
set balance_stage 30.0
set balance_count 0
for { set round 1 } { $round <= 4 } { incr round } {
  estimate_parasitics -placement
  set ranges [lmap group $balance_groups { arrival_range [lindex $group 2] }]
  set latest [tcl::mathfunc::max {*}[lmap range $ranges { lindex $range 1 }]]
  set earliest [tcl::mathfunc::min {*}[lmap range $ranges { lindex $range 0 }]]
  utl::info FLW 945 [format "Balance round %d: core_clk registers from %.1f to %.1f ps over %d trees." \
    $round $earliest $latest [llength $balance_groups]]
  # Take the delay of one buffer from the last round's gains
  if { $round > 1 } {
    set gains {}
    foreach range $ranges last $last_ranges count $last_counts {
      if { $count > 0 } {
        lappend gains [expr { ([lindex $range 0] - [lindex $last 0]) / $count }]
      }
    }
    set balance_stage [expr { max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains]) }]
    utl::info FLW 948 [format "One delay buffer adds %.1f ps." $balance_stage]
  }
  set added 0
  set counts {}
  foreach group $balance_groups range $ranges {
    lassign $group name heads pins
    lassign $range low high
    set short [expr { $latest - $balance_band - $low }]
    set count [expr { $short > 0 ? int(ceil($short / $balance_stage)) : 0 }]
    while { $count > 0 && $count * $balance_stage > $latest - $high + 5.0 } {
      incr count -1
    }
    lappend counts $count
    if { $count < 1 } {
      continue
    }
    set by_net {}
    foreach iterm $heads {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    dict for {net_name loads} $by_net {
      lassign [[lindex $loads 0] getAvgXY] ok x y
      for { set k 0 } { $k < $count } { incr k } {
        set buffer_name "clock_balance_$balance_count"
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
          -load_pins [lmap iterm $loads { dict get $::timing_pin $iterm }] \
          -location [list [llrt::um $x] [llrt::um $y]] \
          -buffer_name $buffer_name -net_name "clock_balance_net_$balance_count"
        foreach pin [get_pins -of_objects [get_cells $buffer_name]] {
          dict set ::timing_pin [sta::sta_to_db_pin $pin] $pin
        }
        incr balance_count
      }
    }
    incr added $count
    utl::info FLW 946 [format "%s: %.1f to %.1f ps, %d delay buffers ahead of it." $name $low $high $count]
  }
  if { $added == 0 } {
    break
  }
  set last_ranges $ranges
  set last_counts $counts
}
utl::info FLW 947 [format "Added %d delay buffers to balance core_clk, registers from %.1f to %.1f ps by estimate." \
  $balance_count $earliest $latest]

# Feed each SRAM clock buffer from the tree net that brings its pin 100 ps
# ahead of the mean arrival of all flops below the same root, gated ones
# included, at the fast corner, among the nets whose driver lies within
# 160 um of the buffer (80 um left some SRAMs with no early net in reach). The SRAM view holds every input for 50 ps, and the
# line registers that write it sit behind clock gates, while its write data
# has over 700 ps of setup slack and its read data gains the lead. The fast
# corner sets the choice, because there the SRAM pin's wire weighs most
# against the buffers of the flops' own tree. The estimate counts the
# buffers that split a feed longer than 50 um below.
set um [$block getDbUnitsPerMicron]
set sram_lead 100.0
foreach clock_net [lsort -unique [dict values $sram_buffers]] {
  set buffer [net_driver $clock_net]
  set input [$buffer findITerm A]
  set root [tree_root [$input getNet]]
  set target [expr { [flop_mean $root min] - $sram_lead }]
  lassign [$input getAvgXY] ok x y
  set best ""
  set best_cost 0
  foreach entry [tree_nets $root] {
    set net [lindex $entry 1]
    set arrival [driver_arrival $net min]
    if { $arrival eq "" || [string match sram_clkbuf_* [[net_driver $net] getName]]
      || [$net getName] in $::llrt_trunk_nets } {
      continue
    }
    lassign [driver_xy $net] net_x net_y
    set distance [expr { (abs($net_x - $x) + abs($net_y - $y)) / double($um) }]
    if { $distance > 160.0 } {
      continue
    }
    set parts [expr { max(1, int(ceil($distance / 50.0))) }]
    set cost [expr { abs($arrival + 20.0 * $parts + 0.3 * $distance / $parts - $target) }]
    if { $best eq "" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  if { $best ne "" && $best ne [$input getNet] } {
    $input connect $best
  }
  utl::info FLW 930 [format "%s feeds from %s, target %.1f ps." [$buffer getName] [[$input getNet] getName] $target]
}

# Buffer the long clock branches that this step has drawn
# The SRAM buffers take their feed from up to 160 um away, and the divider
# from an upper tree net. Over such a wire the pin's slew reached 161.6 ps
# at TT against the 60 ps limit for clock pins (runs/010). Split each branch
# longer than 50 um with evenly spaced buffers from its driver to its pin.
set ::llrt_feed_limit 50.0
set ::llrt_feed_count 0
proc shorten_feed { iterm } {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set net [$iterm getNet]
  lassign [driver_xy $net] from_x from_y
  lassign [$iterm getAvgXY] ok to_x to_y
  set distance [expr { (abs($to_x - $from_x) + abs($to_y - $from_y)) / double($um) }]
  set parts [expr { int(ceil($distance / $::llrt_feed_limit)) }]
  for { set k 1 } { $k < $parts } { incr k } {
    set x [expr { int($from_x + ($to_x - $from_x) * $k / double($parts)) }]
    set y [expr { int($from_y + ($to_y - $from_y) * $k / double($parts)) }]
    set buffer [odb::dbInst_create $block $master "clock_feed_$::llrt_feed_count"]
    set feed_net [odb::dbNet_create $block "clock_feed_net_$::llrt_feed_count"]
    $feed_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $feed_net
    incr ::llrt_feed_count
  }
  if { $parts > 1 } {
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 933 [format "%s/%s: %.1f um branch in %d parts." \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance $parts]
  }
}
foreach clock_net [lsort -unique [dict values $sram_buffers]] {
  shorten_feed [[net_driver $clock_net] findITerm A]
}
shorten_feed $divider_clock
utl::info FLW 934 "Added $::llrt_feed_count buffers on long clock branches."
estimate_parasitics -placement

# Balance the forwarded cfg_clk_out by hand
# The AXI4-Lite budgets count from the cfg_clk_out pin, so its edge should
# leave with the mean edge at the cfg_clk registers. Give the port a strong
# driver, then delay that driver with buffers beside it until it is no more
# than 10 ps early.
set port_driver [net_driver [[$block findBTerm cfg_clk_out] getNet]]
if { $port_driver eq "" || ![is_clock_buffer $port_driver] } {
  utl::error FLW 927 "cfg_clk_out has no driving buffer."
}
$port_driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
estimate_parasitics -placement
set target [mean_clock_arrival cfg_clk slow]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
while { 1 } {
  set arrival [driver_arrival [[$block findBTerm cfg_clk_out] getNet]]
  utl::info FLW 928 [format "cfg_clk_out leaves at %.1f ps, cfg_clk registers' mean %.1f ps." $arrival $target]
  if { $arrival >= $target - 10.0 || $added >= 24 } {
    break
  }
  set input [$port_driver findITerm A]
  set feed [$input getNet]
  set delay [odb::dbInst_create $block $delay_master "cfg_clk_out_delay_$added"]
  set delay_net [odb::dbNet_create $block "cfg_clk_out_delay_net_$added"]
  $delay_net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delay_net
  $input connect $delay_net
  lassign [[$port_driver findITerm Y] getAvgXY] ok x y
  $delay setLocation [expr { int($x) }] [expr { int($y) }]
  $delay setPlacementStatus PLACED
  foreach pin [get_pins -of_objects [get_cells [$delay getName]]] {
    dict set ::timing_pin [sta::sta_to_db_pin $pin] $pin
  }
  incr added
  estimate_parasitics -placement
}
utl::info FLW 929 "Added $added delay buffers ahead of cfg_clk_out."

# Raise the lane FIFO clock gates toward the lane tree roots
# The builder hangs each FIFO entry gate on a leaf of its lane tree, beside
# the capture flops, and gives the gate a tree of its own below, so the entry
# registers ended about 90 ps after the capture flops at SS. Sign-off holds
# the capture flops to the lane clock's mean arrival over all its registers,
# most of which are entry registers (port skew 95 ps against 64, runs/015).
# Feed each gate from the lane tree net that brings its registers' mean
# closest to the capture flops' mean, by the driver's arrival and 20 ps for
# each 50 um feed buffer.
set lane_ports {lclk_a0 lclk_a1 lclk_b0 lclk_b1}
set um [$block getDbUnitsPerMicron]
set gates_moved 0
foreach mux_name $::llrt_clock_muxes {
  set mux [$block findInst $mux_name]
  set lane ""
  foreach iterm [$mux getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      foreach bterm [[$iterm getNet] getBTerms] {
        if { [$bterm getName] in $lane_ports } {
          set lane [$bterm getName]
        }
      }
    }
  }
  if { $lane eq "" } {
    continue
  }
  set root [[$mux findITerm Y] getNet]
  set capture_pins [flop_pins $root]
  if { [llength $capture_pins] == 0 } {
    utl::error FLW 800 "No flops found on the $lane tree below $mux_name."
  }
  set capture_sum 0.0
  foreach iterm $capture_pins {
    set capture_sum [expr { $capture_sum + [get_property [dict get $::timing_pin $iterm] arrival_max_rise] }]
  }
  set capture_mean [expr { $capture_sum / [llength $capture_pins] }]
  set lane_nets {}
  set gates {}
  foreach entry [tree_nets $root] {
    set net [lindex $entry 1]
    lappend lane_nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        lappend gates $iterm
      }
    }
  }
  set mean_before [flop_mean $root max]
  foreach gate_clock $gates {
    set gate [$gate_clock getInst]
    set old_net [$gate_clock getNet]
    set gated_mean [flop_mean [[$gate findITerm GCLK] getNet] max]
    set pin_arrival [get_property [dict get $::timing_pin $gate_clock] arrival_max_rise]
    lassign [$gate_clock getAvgXY] ok x y
    set best $old_net
    set best_estimate $gated_mean
    set best_error [expr { abs($gated_mean - $capture_mean) }]
    foreach net $lane_nets {
      set arrival [driver_arrival $net max]
      if { $arrival eq "" } {
        continue
      }
      lassign [driver_xy $net] net_x net_y
      set distance [expr { (abs($net_x - $x) + abs($net_y - $y)) / double($um) }]
      set parts [expr { max(1, int(ceil($distance / $::llrt_feed_limit))) }]
      set estimate [expr { $gated_mean - $pin_arrival + $arrival + 20.0 * ($parts - 1) }]
      if { abs($estimate - $capture_mean) < $best_error - 5.0 } {
        set best $net
        set best_estimate $estimate
        set best_error [expr { abs($estimate - $capture_mean) }]
      }
    }
    if { $best eq $old_net } {
      continue
    }
    $gate_clock disconnect
    $gate_clock connect $best
    shorten_feed $gate_clock
    incr gates_moved
    utl::info FLW 801 [format "%s: %s feeds from %s, registers %.1f ps against the capture flops' %.1f ps by estimate." \
      $lane [$gate getName] [$best getName] $best_estimate $capture_mean]

    # Take out a leaf buffer left without loads
    set driver [net_driver $old_net]
    if { [llength [$old_net getITerms]] == 1 && $driver ne "" && [is_clock_buffer $driver] } {
      set lane_nets [lsearch -all -inline -not -exact $lane_nets $old_net]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  estimate_parasitics -placement
  utl::info FLW 802 [format "%s: capture flops' mean %.1f ps, all registers' mean %.1f ps before and %.1f ps after." \
    $lane $capture_mean $mean_before [flop_mean $root max]]
}
utl::info FLW 803 "Fed $gates_moved lane FIFO clock gates from upper tree nets."

# Balance the test-mode clock branch by hand
# In test mode the lane clock muxes and the cfg_clk mux pass core_clk from a
# gate that test_mode enables. The builder balanced that gate's input with a
# chain of delay buffers that brought the shift-mode lane and cfg_clk
# registers 985 ps after the edge, against about 400 ps at the core_clk
# registers, which failed every shift hold and removal check at their ports
# (runs/010). Take every builder's delay chain that ends on a gate other than
# a clock gate out, then delay each mux's test input by hand until its
# registers' mean arrival in test mode lies within 20 ps before the mean of
# the core_clk registers, so that the shift ports, timed from that mean, keep
# their hold.
proc is_delay_buffer { inst } {
  return [string match delaybuf_* [$inst getName]]
}
set removed 0
foreach inst [$block getInsts] {
  if { ![is_delay_buffer $inst] } {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if { $driver ne "" && [is_delay_buffer $driver] } {
    continue
  }
  # inst heads a chain: follow it to its end
  set chain [list $inst]
  while { 1 } {
    set out [[[lindex $chain end] findITerm Y] getNet]
    set next ""
    foreach iterm [$out getITerms] {
      if { [$iterm isInputSignal] && [is_delay_buffer [$iterm getInst]] } {
        set next [$iterm getInst]
      }
    }
    if { $next eq "" } {
      break
    }
    lappend chain $next
  }
  set out [[[lindex $chain end] findITerm Y] getNet]
  set gate_end 0
  foreach iterm [$out getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && ![is_clock_buffer $load] && ![is_flop $load]
      && ![string match ICG* [[$load getMaster] getName]] && ![[$load getMaster] isBlock] } {
      set gate_end 1
    }
  }
  if { !$gate_end } {
    continue
  }
  set head [[$inst findITerm A] getNet]
  foreach iterm [$out getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $head
    }
  }
  foreach buffer $chain {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
  incr removed [llength $chain]
  utl::info FLW 935 "Took out a chain of [llength $chain] delay buffers ahead of [$head getName]."
}
utl::info FLW 936 "Took out $removed delay buffers ahead of test-mode gates."

# Return the input of a clock mux that core_clk reaches in test mode: the
# one whose arrival comes from core_clk with test_mode held high
proc test_input { mux } {
  foreach iterm [$mux getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[$mux getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] == 0 } {
      continue
    }
    foreach clock [get_property $pin clocks] {
      if { [get_name $clock] eq "core_clk" } {
        return $iterm
      }
    }
  }
  return ""
}
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set core_root [[$block findBTerm core_clk] getNet]
set test_target [expr { [flop_mean $core_root max] - 20.0 }]

# Find the gate that passes core_clk to the muxes in test mode
set test_inputs {}
set test_gates {}
foreach mux_name $::llrt_clock_muxes {
  set mux [$block findInst $mux_name]
  set input [test_input $mux]
  if { $input eq "" } {
    utl::error FLW 937 "No core_clk input found on clock mux $mux_name in test mode."
  }
  dict set test_inputs $mux_name $input
  set driver [net_driver [$input getNet]]
  while { $driver ne "" && [is_clock_buffer $driver] } {
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  if { $driver eq "" } {
    utl::error FLW 940 "No test-mode gate found ahead of clock mux $mux_name."
  }
  dict set test_gates [$driver getName] $driver
}
# The builder clones the gate when its muxes lie far apart, so take the gate
# and its clones (clone_N_ before the name) as one
set gate_names [lsort [dict keys $test_gates]]
set original [regsub {^clone_[0-9]+_} [lindex $gate_names 0] {}]
foreach name $gate_names {
  if { [regsub {^clone_[0-9]+_} $name {}] ne $original } {
    utl::error FLW 941 "Expected one test-mode clock gate and its clones, found {$gate_names}."
  }
}
foreach test_gate [dict values $test_gates] {
  set gate_clock [test_input $test_gate]
  if { $gate_clock eq "" } {
    utl::error FLW 942 "No core_clk input found on the test-mode gate [$test_gate getName]."
  }

  # Feed the gate from an upper core_clk tree net
  # The builder hung the gate on a leaf of the register tree, about 290 ps
  # after the edge, and the lane trees then put the test-mode registers 200 ps
  # after the core_clk registers. Take the net whose arrival, with the buffers
  # of its branch, brings the latest mux's registers closest to the target
  # without passing it; the delays below then bring the others up.
  set gate_pin [get_pins "[$test_gate getName]/[[$gate_clock getMTerm] getName]"]
  set gate_arrival [get_property $gate_pin arrival_max_rise]
  set latest 0.0
  foreach mux_name $::llrt_clock_muxes {
    set latest [expr { max($latest, [flop_mean [[[$block findInst $mux_name] findITerm Y] getNet] max]) }]
  }
  set needed [expr { $gate_arrival - ($latest - $test_target) }]
  lassign [$gate_clock getAvgXY] ok x y
  set best ""
  set best_early 0.0
  foreach entry [tree_nets $core_root] {
    lassign $entry level net
    set arrival [driver_arrival $net max]
    if { $arrival eq "" || [regexp {^(sram_clkbuf|clock_feed|cfg_clk_out_delay)} [[net_driver $net] getName]]
      || [$net getName] in $::llrt_trunk_nets } {
      continue
    }
    lassign [driver_xy $net] net_x net_y
    set distance [expr { (abs($net_x - $x) + abs($net_y - $y)) / double($um) }]
    set parts [expr { max(1, int(ceil($distance / 50.0))) }]
    set early [expr { $needed - ($arrival + 20.0 * ($parts - 1)) }]
    if { $best eq "" || ($best_early < 0 && $early > $best_early) || ($early >= 0 && $early < $best_early) } {
      set best $net
      set best_early $early
    }
  }
  utl::info FLW 943 [format "Test-mode gate %s: input at %.1f ps, latest mux registers %.1f ps, target %.1f ps." \
    [$test_gate getName] $gate_arrival $latest $test_target]
  if { $best ne "" && $best ne [$gate_clock getNet] } {
    $gate_clock disconnect
    $gate_clock connect $best
    shorten_feed $gate_clock
    utl::info FLW 944 [format "Test-mode gate %s feeds from %s, %.1f ps early by estimate." \
      [$test_gate getName] [$best getName] $best_early]
  }
}
estimate_parasitics -placement

# Delay each mux's test input up to the target
set mux_index 0
foreach mux_name $::llrt_clock_muxes {
  incr mux_index
  set mux [$block findInst $mux_name]
  set input [dict get $test_inputs $mux_name]
  set out [[$mux findITerm Y] getNet]
  set added 0
  while { 1 } {
    set mean [flop_mean $out max]
    utl::info FLW 938 [format "%s: test-mode registers' mean %.1f ps, target %.1f ps." $mux_name $mean $test_target]
    if { $mean >= $test_target - 10.0 || $added >= 24 } {
      break
    }
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master "test_clock_delay_${mux_index}_$added"]
    set delay_net [odb::dbNet_create $block "test_clock_delay_net_${mux_index}_$added"]
    $delay_net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $input connect $delay_net
    lassign [$input getAvgXY] ok x y
    $delay setLocation [expr { int($x) }] [expr { int($y) }]
    $delay setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
  }
  utl::info FLW 939 "Added $added delay buffers ahead of $mux_name in test mode."
}
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
global_connect
detailed_placement

# Free the trunk cells once the cells around them are legal
foreach name $::llrt_fixed_clock_cells {
  [$block findInst $name] setPlacementStatus PLACED
}

# Order the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_order.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Keep the repairs off the input port nets
# Each input port drives one dont_touch buffer at its pin, and a hold repair
# that buffered at the port found no load that it could move and stopped
# (RSZ-3009 on timebase[23], run 018). The repairs work behind the buffer.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] } }]
  if { [llength $loads] == 1 && [string match port_buffer_* [[lindex $loads 0] getName]] } {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 868 "Held $held input port nets for the repairs."

# Repair setup and hold on the built tree
# The port buffers are freed for the repair, as at the global route, since
# a FIRM buffer that the repair sizes up stays where it overlaps its
# neighbour (port_buffer_scan_out_9 over a tap cell, DPL-0033, run 021).
if { ![info exists ::env(LLRT_TREE_ONLY)] } {
  source $::env(FLOW_DIR)/port_release.tcl
  set port_buffers [llrt_release_port_buffers]
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
  llrt_fix_port_buffers $port_buffers
  check_placement -verbose
  global_connect
}
