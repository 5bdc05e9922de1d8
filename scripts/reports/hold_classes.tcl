# Hold endpoint classes

source [file join [file dirname [info script]] common.tcl]

# Check the inputs
set mode [report::setting REPORT_MODE func]
if { $mode ni {func shift} } {
  report::fail "REPORT_MODE is '$mode', not func or shift"
  report::finish hold_classes
}
report::require_file REPORT_SPEF
set after_db [report::setting REPORT_AFTER_DB]
if { $after_db ne "" && ![file readable $after_db] } {
  report::fail "REPORT_AFTER_DB $after_db does not exist"
  report::finish hold_classes
}
report::read_design hold_classes
if { $report::corner ne "ff" } {
  report::fail "hold_classes: REPORT_CORNER is $report::corner, but the hold sessions run at ff"
  report::finish hold_classes
}
set margin [report::setting REPORT_HOLD_MARGIN 10]
set block [ord::get_db_block]

# Read the constraints as the ECO's hold session of the mode does
# The func session leaves scan_en free, so that the shift paths are repaired
# under the functional clocks too, and the shift session holds it high.
set ::clock_tree_built 1
if { $mode eq "shift" } {
  set ::env(SIGNOFF_MODE) shift
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
suppress_message STA 1010

# Drop the warnings on the nets that the earlier sessions split, since the
# hold sessions read the routed database's parasitics unchanged as well.
# The parasitics go ahead of the constraints, as sign-off reads them.
suppress_message STA 1651
read_spef [report::setting REPORT_SPEF]
read_sdc [report::require_file REPORT_SDC]
puts "hold_classes: $mode mode at ff, parasitics from [report::setting REPORT_SPEF]"
puts [format "hold_classes: worst hold slack %.1f ps, margin %s ps" [sta::worst_slack -min] $margin]

# Return the clock net of an instance's clock pin
proc clock_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk} } {
      set net [$iterm getNet]
      return [expr { $net eq "NULL" ? "" : [$net getName] }]
    }
  }
  return ""
}

# Trace the scan chains
# Each chain runs from scan_in[c] through buffers and inverters to one SI
# pin, and on from that flop's QN, as flow/scan.tcl stitches it.
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" && [string match SDF* $master] } {
        lappend found $inst
      } elseif { $pin eq "A" && [regexp {^(BUF|INV|HB)} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $found
}
set chain_of {}
set chain_hops {}
set chains 0
for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] ne "NULL" } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set across 0
  set leaves {}
  set previous ""
  set next {}
  while { $net ne "NULL" } {
    set next [scan_loads $net]
    if { [llength $next] != 1 } {
      break
    }
    set flop [lindex $next 0]
    if { [dict exists $chain_of [$flop getName]] } {
      report::fail "hold_classes: chain $chain loops back to [$flop getName]"
      break
    }
    dict set chain_of [$flop getName] $chain
    incr length
    set leaf [clock_net $flop]
    dict set leaves $leaf 1
    if { $previous ne "" && $leaf ne $previous } {
      incr across
    }
    set previous $leaf
    set net [[$flop findITerm QN] getNet]
  }
  dict set chain_hops $chain [list $length $across [dict size $leaves]]
  if { [llength $next] > 1 } {
    report::fail "hold_classes: chain $chain forks after $length flops"
  }
  if { $length == 0 } {
    report::fail "hold_classes: chain $chain reaches no scan flop from scan_in\[$chain\]"
  }
  puts "hold_classes: chain $chain, $length flops on [dict size $leaves] clock leaf nets, $across hops between them"
  incr chains
}
if { $chains == 0 } {
  report::fail "hold_classes: no scan_in port, so no chain was traced"
}

# Return the clock pin of the register that drives a startpoint
proc launch_clock_pin { pin } {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk} } {
      return [get_pins -quiet "[get_full_name [$pin instance]]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

# Name a pin as the database does, for matching across databases
proc db_name { pin } {
  if { [$pin is_top_level_port] } {
    return "port:[get_full_name $pin]"
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the class of an endpoint, and the group within it
proc classify { pin start_pin chain_of } {
  if { [$pin is_top_level_port] } {
    return [list "output ports" [regsub {\[[0-9]+\]$} [string map {\\ ""} [get_full_name $pin]] ""]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set name [string map {\\ ""} [$inst getName]]
  set lib_pin [[$iterm getMTerm] getName]
  if { [[$inst getMaster] isBlock] } {
    return [list "SRAM inputs" "[[$inst getMaster] getName] $lib_pin"]
  }
  if { $lib_pin eq "SI" } {
    set chain [expr { [dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : "untraced" }]
    return [list "scan SI" "chain $chain"]
  }
  if { $lib_pin eq "SE" } {
    return [list "scan enable" [get_full_name $start_pin]]
  }
  if { [string match {g_lane\[*\].u_capture.*} $name] } {
    return [list "lane capture" [lindex [split $name .] 0]]
  }
  if { [string match {g_lane\[*\].u_fifo.g_entry\[*\].value*} $name] } {
    return [list "lane FIFO writes" [lindex [split $name .] 0]]
  }
  set start_name [string map {\\ ""} [get_full_name $start_pin]]
  if { [string match *sync.stage1* $name] } {
    return [list "crossings" "synchronizer inputs"]
  }
  if { [string match {g_lane\[*\].u_fifo.g_entry\[*\].value*} $start_name] } {
    return [list "crossings" "FIFO reads"]
  }
  if { [$start_pin is_top_level_port] } {
    return [list "port registers" [regsub {\[[0-9]+\]$} $start_name ""]]
  }
  return [list "register to register" [lindex [split $name .] 0]]
}

# Find the endpoints under the margin
set uncertainty [report::setting REPORT_HOLD_UNCERTAINTY 8]
set falling {}
foreach pin [all_registers -clock_pins -fall_clock [all_clocks]] {
  dict set falling [get_full_name $pin] 1
}
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin]
puts "hold_classes: [llength $ends] endpoints under $margin ps of hold slack"

# Take each endpoint's worst path
# Read everything from the paths before any other timing query, which
# would free them.
set found {}
foreach end $ends {
  set pin [$end pin]
  if { [dict exists $found [get_full_name $pin]] } {
    continue
  }
  set start [[$end path] start_path]
  dict set found [get_full_name $pin] [list $pin [$start pin] [sta::time_sta_ui [$start arrival]] \
    [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end target_clk_delay]] \
    [sta::time_sta_ui [$end data_required_time]] [sta::time_sta_ui [$end margin]] \
    [sta::time_sta_ui [$end data_arrival_time]]]
}
set ends {}

# Measure each endpoint
# The launch clock arrives early and the capture clock late, as the check
# takes them. The skew is the capture clock's arrival less the launch clock's
# and less the reconvergence credit on their common branch, so that slack is
# the data delay less the skew, the hold time and the uncertainty. For a
# port, the launch arrival is the port's own: the reference register's
# clock plus the minimum input delay.
set records {}
set done 0
foreach item [dict values $found] {
  lassign $item pin start_pin start_arrival slack capture required hold arrival
  if { [$start_pin is_top_level_port] } {
    set launch $start_arrival
  } else {
    set clock_pin [launch_clock_pin $start_pin]
    if { $clock_pin eq "" } {
      report::fail "hold_classes: no clock pin on the register of [get_full_name $start_pin]"
      continue
    }
    set edge [expr { [dict exists $falling [get_full_name $clock_pin]] ? "fall" : "rise" }]
    set launch [get_property $clock_pin arrival_min_$edge]
    set clocks [get_property $clock_pin clocks]
    if { [llength $clocks] > 0 } {
      set launch [expr { $launch - [report::edge_time [lindex $clocks 0] $edge] }]
    }
  }
  set data [expr { $arrival - $launch }]
  set credit [expr { $capture + $hold + $uncertainty - $required }]
  lassign [classify $pin $start_pin $chain_of] class group
  set hop ""
  set cross ""
  if { ![$pin is_top_level_port] && ![$start_pin is_top_level_port] } {
    set capture_inst [[sta::sta_to_db_pin $pin] getInst]
    set launch_inst [[sta::sta_to_db_pin $start_pin] getInst]
    lassign [$capture_inst getLocation] x1 y1
    lassign [$launch_inst getLocation] x2 y2
    set hop [expr { double(abs($x1 - $x2) + abs($y1 - $y2)) / [$block getDbUnitsPerMicron] }]
    set cross [expr { [clock_net $capture_inst] ne [clock_net $launch_inst] }]
  }
  lappend records [list $class $group $slack [expr { $capture - $credit - $launch }] $capture $launch $data $hop $cross \
    [db_name $pin] [get_full_name $start_pin] $hold $credit]
  incr done
  if { $done % 2000 == 0 } {
    puts "hold_classes: measured $done endpoints"
  }
}
set untraced [llength [lmap record $records { expr { [lindex $record 1] eq "chain untraced" ? 1 : [continue] } }]]
if { $untraced > 0 } {
  report::fail "hold_classes: $untraced scan inputs on no traced chain"
}

# Credit the session's own buffers to the endpoints that they feed
# A buffer that is in the database after the session but not before it is
# followed forward through any buffers, and through up to four logic gates,
# to the register, memory and port pins that it reaches. Each such pin that
# is a listed endpoint takes an equal share of the buffer.
proc reached_pins { inst } {
  set found {}
  set pending [list [list [[$inst findITerm Y] getNet] 0]]
  set seen {}
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net gates
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found "port:[$bterm getName]"
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { [$master isBlock] || [$master isSequential] } {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set step [expr { [regexp {^(BUF|HB)} [$master getName]] ? 0 : 1 }]
      if { $gates + $step > 4 } {
        continue
      }
      foreach output [$load getITerms] {
        if { [$output isOutputSignal] } {
          lappend pending [list [$output getNet] [expr { $gates + $step }]]
        }
      }
    }
  }
  return $found
}
set credit {}
set unlisted 0
set new_buffers 0
if { $after_db ne "" } {
  set known {}
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  set listed_ends {}
  foreach record $records {
    dict set listed_ends [lindex $record 9] 1
  }
  set other [odb::dbDatabase_create]
  odb::read_db $other $after_db
  set after_block [[$other getChip] getBlock]
  puts "hold_classes: buffers of the session from $after_db"
  foreach inst [$after_block getInsts] {
    if { [dict exists $known [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    incr new_buffers
    set listed {}
    foreach sink [lsort -unique [reached_pins $inst]] {
      if { [dict exists $listed_ends $sink] } {
        lappend listed $sink
      }
    }
    if { [llength $listed] == 0 } {
      incr unlisted
      continue
    }
    set share [expr { 1.0 / [llength $listed] }]
    foreach key $listed {
      set before [expr { [dict exists $credit $key] ? [dict get $credit $key] : 0.0 }]
      dict set credit $key [expr { $before + $share }]
    }
  }
  odb::dbDatabase_destroy $other
}

# Summarize a list of records
proc median { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count % 2 } {
    return [lindex $sorted [expr { $count / 2 }]]
  }
  return [expr { ([lindex $sorted [expr { $count / 2 - 1 }]] + [lindex $sorted [expr { $count / 2 }]]) / 2.0 }]
}
proc summary { label records credit } {
  set slacks [lmap record $records { lindex $record 2 }]
  set skews [lmap record $records { lindex $record 3 }]
  set datas [lmap record $records { lindex $record 6 }]
  set hops [lmap record $records { expr { [lindex $record 7] eq "" ? [continue] : [lindex $record 7] } }]
  set crosses [lmap record $records { expr { [lindex $record 8] eq "" ? [continue] : [lindex $record 8] } }]
  set buffers 0.0
  foreach record $records {
    if { [dict exists $credit [lindex $record 9]] } {
      set buffers [expr { $buffers + [dict get $credit [lindex $record 9]] }]
    }
  }
  set cross_share [expr { [llength $crosses] ? 100.0 * [tcl::mathop::+ 0 {*}$crosses] / [llength $crosses] : 0.0 }]
  return [format "%-34s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f %6.0f%% %8.0f" $label [llength $records] \
    [tcl::mathfunc::min {*}$slacks] [median $slacks] [tcl::mathfunc::max {*}$skews] [median $skews] \
    [median $datas] [expr { [llength $hops] ? [median $hops] : 0.0 }] $cross_share $buffers]
}
set header [format "%-34s %6s %8s %8s %8s %8s %8s %7s %7s %8s" class ends worst median "skew max" "skew med" \
  "data med" "hop um" "x-leaf" buffers]

# Print the classes, then the groups of each
set classes {"SRAM inputs" "scan SI" "scan enable" "lane capture" "lane FIFO writes" "port registers" \
  "crossings" "register to register" "output ports"}
puts ""
puts "hold_classes: $mode at ff, endpoints under $margin ps of hold slack (times in ps)"
puts "hold_classes: skew is the capture clock's latency less the launch clock's, after the reconvergence credit"
puts "hold_classes: data runs from the launch clock pin, or from a port's own arrival"
puts "hold_classes: slack = data - skew - hold time - $uncertainty ps of uncertainty"
puts "hold_classes: x-leaf is the share of endpoints whose launch register hangs on another clock leaf net"
puts $header
foreach class $classes {
  set members [lmap record $records { expr { [lindex $record 0] eq $class ? $record : [continue] } }]
  if { [llength $members] == 0 } {
    puts [format "%-34s %6d" $class 0]
    continue
  }
  puts [summary $class $members $credit]
}
if { [llength $records] > 0 } {
  puts [summary "all" $records $credit]
}
if { $after_db ne "" } {
  puts [format "hold_classes: %d buffers added by the session, %d of them reach no listed endpoint" $new_buffers $unlisted]
}
foreach class $classes {
  set members [lmap record $records { expr { [lindex $record 0] eq $class ? $record : [continue] } }]
  if { [llength $members] == 0 } {
    continue
  }
  puts ""
  puts "hold_classes: $class by group"
  puts $header
  set groups [lsort -dictionary -unique [lmap record $members { lindex $record 1 }]]
  foreach group $groups {
    set grouped [lmap record $members { expr { [lindex $record 1] eq $group ? $record : [continue] } }]
    puts [summary $group $grouped $credit]
  }
}

# Show how often each chain changes clock leaf
puts ""
puts "hold_classes: scan chains, hops between clock leaf nets"
puts [format "%-10s %7s %7s %12s %10s %8s" chain flops leaves "leaf hops" "SI ends" buffers]
dict for {chain hops} $chain_hops {
  lassign $hops length across leaves
  set members [lmap record $records { expr { [lindex $record 1] eq "chain $chain" ? $record : [continue] } }]
  set buffers 0.0
  foreach record $members {
    if { [dict exists $credit [lindex $record 9]] } {
      set buffers [expr { $buffers + [dict get $credit [lindex $record 9]] }]
    }
  }
  puts [format "%-10s %7d %7d %12d %10d %8.0f" $chain $length $leaves $across [llength $members] $buffers]
}

# Write every endpoint
set out [report::setting REPORT_OUT]
if { $out ne "" } {
  file mkdir [file dirname $out]
  set stream [open ${out}_endpoints.csv w]
  puts $stream "class,group,slack_ps,skew_ps,capture_ps,launch_ps,data_ps,hop_um,cross_leaf,endpoint,startpoint,hold_ps,credit_ps,buffers"
  foreach record [lsort -real -index 2 $records] {
    set buffers [expr { [dict exists $credit [lindex $record 9]] ? [dict get $credit [lindex $record 9]] : 0.0 }]
    puts $stream [join [lmap field [linsert $record end $buffers] { expr { [string is double -strict $field] ? [format %.2f $field] : "\"$field\"" } }] ,]
  }
  close $stream
  puts "hold_classes: endpoints written to ${out}_endpoints.csv"
}
report::figure hold_endpoints_${mode}_ff [llength $records] endpoints
report::finish hold_classes
