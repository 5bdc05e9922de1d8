# Clock tree report

source [file join [file dirname [info script]] common.tcl]

report::read_design clocks
report::read_timing clocks
set corner $report::corner

set core_skew_limit [report::limit REPORT_CORE_SKEW_PS 80]
set core_insertion_limit [report::limit REPORT_CORE_INSERTION_PS 350]
set cfg_insertion_limit [report::limit REPORT_CFG_INSERTION_PS 420]
set block [ord::get_db_block]
set ideal_allowed [report::setting REPORT_ALLOW_IDEAL_TREE 0]

# Find the clocks and the port that both trees start from
# cfg_clk is generated on the block from core_clk, so both count from the
# core_clk port.
set missing {}
foreach name {core_clk cfg_clk cfg_clk_out} {
  if { [get_clocks -quiet $name] eq "" } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 || [get_ports -quiet core_clk] eq "" } {
  report::fail "clocks: clock or port not found: $missing"
  foreach name {core_clk_skew core_clk_insertion cfg_clk_insertion} {
    report::unmeasured ${name}_$corner "clocks $missing not found"
  }
  report::finish clocks
}
set root_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]

# Find the registers that generate clocks
# A divider is a source of its clock rather than a sink of the tree, so it
# is left out of the skew and the insertion, and its arrival is printed.
set dividers {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach pin [get_fanin -to $source -startpoints_only -flat] {
      dict lappend dividers [get_full_name $pin] [get_name $clock]
    }
  }
}

# Sort the register clock pins by clock, leaving SRAMs to their own step
set falling {}
foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] {
  dict set falling [get_full_name $pin] 1
}
set sinks {}
set arrival_of {}
set named_arrivals {}
set pin_of {}
set ambiguous {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [lmap seen [get_property $pin clocks] { get_name $seen }]
  set ours [lmap name $clocks { expr { $name in {core_clk cfg_clk} ? $name : [continue] } }]
  if { [llength $ours] == 0 } {
    continue
  }
  set name [get_full_name $pin]
  if { [llength $clocks] != 1 } {
    lappend ambiguous "$name ($clocks)"
    continue
  }
  set clock [lindex $clocks 0]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [dict exists $dividers $name] } {
    set arrival [expr { [report::arrival $pin [get_clocks $clock] rise] - $root_arrival }]
    puts [format "clocks: %s generates %s, left out of the skew and insertion, at %.1f ps" $name \
      [join [lsort -unique [dict get $dividers $name]] " and "] $arrival]
    continue
  }
  set edge [expr { [dict exists $falling $name] ? "fall" : "rise" }]
  set arrival [expr { [report::arrival $pin [get_clocks $clock] $edge] - $root_arrival }]
  dict lappend sinks $clock,register $pin
  dict lappend arrival_of $clock,register $arrival
  dict lappend named_arrivals $clock,register [list $name $arrival]
  dict set pin_of [$inst getName] [list $clock register $arrival]
}
if { [llength $ambiguous] > 0 } {
  report::fail "clocks: [llength $ambiguous] clock pins see several clocks, such as [lindex $ambiguous 0]"
}

# Check that each tree is built
foreach clock {core_clk cfg_clk} {
  if { ![dict exists $sinks $clock,register] } {
    report::fail "clocks: $clock reaches no register"
    continue
  }
  set registers [dict get $sinks $clock,register]
  lassign [report::tree_leaves $registers] leaf_fanout untreed
  report::figure ${clock}_leaf_fanout_$corner $leaf_fanout sinks
  report::figure ${clock}_untreed_$corner $untreed registers
  if { $untreed > 0 } {
    set message "$clock reaches $untreed of [llength $registers] registers without a tree buffer, so its tree is not built"
    if { $ideal_allowed } {
      puts "clocks: note: $message; allowed by REPORT_ALLOW_IDEAL_TREE"
    } else {
      report::fail "${clock}_tree: $message"
    }
  }
}

# Measure the SRAM clock pins, each of which core_clk alone must reach
set sram_pins 0
set unclocked {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] } {
      continue
    }
    incr sram_pins
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { $pin eq "" || [lmap seen [get_property $pin clocks] { get_name $seen }] ne "core_clk" } {
      lappend unclocked "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set arrival [expr { [report::arrival $pin [get_clocks core_clk] rise] - $root_arrival }]
    dict lappend arrival_of core_clk,sram $arrival
    dict set pin_of [$inst getName] [list core_clk sram $arrival]
  }
}
report::figure sram_clock_pins $sram_pins pins
if { $sram_pins == 0 || [llength $unclocked] > 0 } {
  report::fail "clocks: [llength $unclocked] of $sram_pins SRAM clock pins without core_clk, such as [lindex $unclocked 0]"
}

# core_clk: skew and insertion over every sink, SRAM clock pins included
if { [dict exists $arrival_of core_clk,register] } {
  lassign [report::statistics [dict get $arrival_of core_clk,register]] earliest latest mean
  set all_sinks [dict get $arrival_of core_clk,register]
  report::figure core_clk_registers_$corner [llength $all_sinks] pins
  report::figure core_clk_register_arrival_min_$corner [report::ps $earliest] ps
  report::figure core_clk_register_arrival_max_$corner [report::ps $latest] ps
  report::figure core_clk_register_arrival_mean_$corner [report::ps $mean] ps
  if { [dict exists $arrival_of core_clk,sram] } {
    set srams [dict get $arrival_of core_clk,sram]
    lassign [report::statistics $srams] sram_earliest sram_latest
    report::figure core_clk_srams_$corner [llength $srams] pins
    report::figure core_clk_sram_arrival_min_$corner [report::ps $sram_earliest] ps
    report::figure core_clk_sram_arrival_max_$corner [report::ps $sram_latest] ps
    lappend all_sinks {*}$srams
  } else {
    puts "clocks: note: core_clk reaches no SRAM clock pin"
  }
  set ranked [lsort -real -index 1 [dict get $named_arrivals core_clk,register]]
  puts [format "clocks: earliest core_clk register %s at %.1f ps, latest %s at %.1f ps" \
    {*}[lindex $ranked 0] {*}[lindex $ranked end]]
  lassign [report::statistics $all_sinks] sink_earliest insertion
  set skew [expr { $insertion - $sink_earliest }]
  report::figure core_clk_register_skew_$corner [report::ps [expr { $latest - $earliest }]] ps
  report::figure core_clk_skew_$corner [report::ps $skew] ps
  report::figure core_clk_insertion_$corner [report::ps $insertion] ps
  report::target core_clk_skew_$corner [report::ps $skew] ps $core_skew_limit
  report::target core_clk_insertion_$corner [report::ps $insertion] ps $core_insertion_limit
} else {
  report::unmeasured core_clk_skew_$corner "no core_clk register"
  report::unmeasured core_clk_insertion_$corner "no core_clk register"
}

# cfg_clk: insertion, and the forwarded clock at its port
if { [dict exists $arrival_of cfg_clk,register] } {
  lassign [report::statistics [dict get $arrival_of cfg_clk,register]] earliest latest mean
  report::figure cfg_clk_registers_$corner [llength [dict get $arrival_of cfg_clk,register]] pins
  report::figure cfg_clk_skew_$corner [report::ps [expr { $latest - $earliest }]] ps
  report::figure cfg_clk_insertion_$corner [report::ps $latest] ps
  set port_arrival [expr { [report::arrival [sta::get_port_pin [get_ports cfg_clk_out]] [get_clocks cfg_clk_out] rise] - $root_arrival }]
  report::figure cfg_clk_out_port_arrival_$corner [report::ps $port_arrival] ps
  report::target cfg_clk_insertion_$corner [report::ps $latest] ps $cfg_insertion_limit
} else {
  report::unmeasured cfg_clk_insertion_$corner "no cfg_clk register"
}

# Find the clock of each port's budget
# The budget's clock is that of the port's worst path: the output delay's
# clock at an output, the input delay's at an input. An input that starts
# no worst path is looked up alone.
set budget_of {}
set outputs [get_ports * -filter "direction == output"]
foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if { [$path_end is_output_delay] } {
    dict set budget_of [get_full_name [get_property $path_end endpoint]] [get_name [$path_end target_clk]]
  }
}
set clock_ports [lmap clock [all_clocks] { get_property $clock sources }]
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
  if { [get_full_name $port] ni [lmap source [concat {*}$clock_ports] { get_full_name $source }] } {
    lappend inputs $port
  }
}
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start_clock [get_property $path_end startpoint_clock]
  if { $start_clock ni {"" NULL} } {
    dict set budget_of [get_full_name [get_property $path_end startpoint]] [get_name $start_clock]
  }
}
foreach port $inputs {
  set name [get_full_name $port]
  if { [dict exists $budget_of $name] } {
    continue
  }
  foreach path_end [find_timing_paths -from $port -path_delay max] {
    set start_clock [get_property $path_end startpoint_clock]
    if { $start_clock ni {"" NULL} } {
      dict set budget_of $name [get_name $start_clock]
    }
  }
}

# Collect the registers that start or end a port's path
# Registers on core_clk count for core_clk ports, and registers on cfg_clk
# for the AXI4-Lite ports, whose budgets count from cfg_clk_out.
set port_registers {}
set port_srams {}
dict for {port budget} $budget_of {
  switch -- $budget {
    core_clk { set group core_clk }
    cfg_clk - cfg_clk_out { set group cfg_clk }
    default { continue }
  }
  set object [get_ports $port]
  if { [get_property $object direction] eq "output" } {
    set pins [get_fanin -to $object -startpoints_only -flat]
  } else {
    set pins [get_fanout -from $object -endpoints_only -flat]
  }
  foreach pin $pins {
    if { [catch { set inst [[sta::sta_to_db_pin $pin] getInst] }] || $inst eq "NULL" } {
      continue
    }
    set name [$inst getName]
    if { ![dict exists $pin_of $name] } {
      continue
    }
    lassign [dict get $pin_of $name] clock kind arrival
    if { $clock ne $group } {
      continue
    }
    if { $kind eq "sram" } {
      dict set port_srams $group,$name 1
    } else {
      dict set port_registers $group $name $arrival
    }
  }
}

# Print the spread of the port registers about their mean
# Sign-off holds them within 5% of the period or 30 ps of the mean on ASAP7.
# This report prints the figure and that bar and judges neither.
foreach group {core_clk cfg_clk} {
  if { ![dict exists $port_registers $group] } {
    report::fail "clocks: no port register found on $group"
    continue
  }
  set arrivals [dict values [dict get $port_registers $group]]
  lassign [report::statistics $arrivals] earliest latest mean
  set deviation [expr { max($latest - $mean, $mean - $earliest) }]
  set period [get_property [get_clocks $group] period]
  report::figure port_registers_${group}_$corner [llength $arrivals] registers
  report::figure port_registers_${group}_mean_$corner [report::ps $mean] ps
  report::figure port_registers_${group}_deviation_$corner [report::ps $deviation] ps
  puts [format "clocks: %s port registers: %d, %.1f to %.1f ps, mean %.1f ps, largest deviation %.1f ps (reference: 5%% of the period is %.1f ps, or 30 ps)" \
    $group [llength $arrivals] $earliest $latest $mean $deviation [expr { 0.05 * $period }]]
}
set sram_count [dict size $port_srams]
if { $sram_count > 0 } {
  puts "clocks: note: $sram_count SRAM clock pins on port paths, left out of the port register spread"
}

report::finish clocks
