# LLRT ECO repair

# Load one corner alone, as sign-off times it
# With both corners in one session the divided cfg_clk takes the slow
# corner's latency at the fast corner too, which read func hold 192 ps short
# on the routed database, so each check is repaired at its own corner.
set corner $::env(LLRT_ECO_CORNER)
if { $corner eq "fast" } {
  set libs $::env(FAST_LIB_FILES)
} elseif { $corner eq "typical" } {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env(SLOW_LIB_FILES)
}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/liberty.tcl
llrt_read_liberty $libs
read_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_IN)

# Note each cell's master, to tell new and resized cells from the rest
set masters_before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set mode $::env(LLRT_ECO_MODE)

# Read the parasitics, then the mode's constraints
# The port budgets count from the register whose clock arrives at the mean,
# and the constraints find it as they are read. Read ahead of the parasitics,
# they took a register about 70 ps later than sign-off's, and the shift
# session passed scan_in[15] at +10 ps of hold where sign-off read -58.8 ps
# (runs/015). Sign-off reads the parasitics first.
read_spef $::env(RESULTS_DIR)/$::env(LLRT_ECO_SPEF)

# Shift is repaired as sign-off times it, with scan_en held high, so that
# only the shift paths and the ports get hold buffers.
if { $mode eq "shift" } {
  set ::env(SIGNOFF_MODE) shift
  read_sdc $::env(LLRT_SHIFT_SDC)
} else {
  read_sdc $::env(LLRT_SDC_FILE)
}
set_dont_use $::env(DONT_USE_CELLS)

# Margins
# The fresh route after the repair took 5.6 ps of hold from a port input
# that the repair had left at +5.0 ps (runs/011), so hold is repaired to
# 10 ps. A pin within the guard of the setup margin at the slow corner is
# setup-critical: a hold buffer ahead of it (about 35 ps at SS) would break
# setup there.
set setup_margin 10
set hold_margin 10
set hold_guard 40
set clock_slew_target 55.0
proc worst { } {
  if { $::step eq "clock" } {
    return [expr { $::clock_slew_target - [lindex [worst_clock_slew] 0] }]
  }
  if { $::corner eq "fast" || $::step eq "hold" } {
    return [sta::worst_slack -min]
  }
  return [sta::worst_slack -max]
}

# Clock leaf slew
# Sign-off holds clock pins to 60 ps at the typical corner. After run 011's
# ECO route, four leaf nets of BUFx8 drivers, spread over up to 40 um,
# reached 61.6 to 76.8 ps there. The typical session sizes up each clock
# buffer whose loads see more than the target, keeping 5 ps for the fresh
# route.
proc clock_drivers { } {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set master [[$driver getInst] getMaster]
    if { [regexp {^BUFx[0-9]+f?_ASAP7_75t_[A-Z]+$} [$master getName]] } {
      lappend found [list [[$driver getInst] getName] [$net getName]]
    }
  }
  return $found
}
proc load_slew { net_name } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    # Sign-off's limit is on the clock pins of registers, gates and
    # memories, not on the inputs of the tree's own buffers
    if { [get_property $pin lib_pin_name] ni {CLK clk} } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}
proc worst_clock_slew { } {
  set worst 0.0
  set where ""
  foreach pair [clock_drivers] {
    set slew [load_slew [lindex $pair 1]]
    if { $slew > $worst } {
      set worst $slew
      set where [lindex $pair 1]
    }
  }
  return [list $worst $where]
}
proc repair_clock_slew { target } {
  set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  set resized 0
  set left 0
  foreach pair [clock_drivers] {
    lassign $pair inst_name net_name
    set before [load_slew $net_name]
    if { $before <= $target } {
      continue
    }
    set inst [get_cells $inst_name]
    regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [get_property $inst ref_name] -> size suffix
    set at [lsearch $ladder $size]
    set slew $before
    if { $at >= 0 } {
      foreach bigger [lrange $ladder [expr { $at + 1 }] end] {
        replace_cell $inst ${bigger}_$suffix
        set slew [load_slew $net_name]
        if { $slew <= $target } {
          break
        }
      }
    }
    incr resized
    utl::info FLW 975 [format "Clock driver %s on %s: %.1f ps to %.1f ps, now %s." \
      $inst_name $net_name $before $slew [get_property $inst ref_name]]
    if { $slew > $target } {
      split_clock_net $net_name
      incr left
    }
  }
  utl::info FLW 976 "Sized up $resized clock drivers, $left still over [format %.0f $target] ps and split."
}

# Return the next name of a kind that no instance or net holds yet
# Each session counts from 0, and an earlier stage's session may have used
# the name: run 021's reclose stage met the ECO's slew_split_0 and stopped
# on the NULL that odb::dbInst_create returns for a taken name.
proc free_name { prefix } {
  set block [ord::get_db_block]
  if { ![info exists ::name_counts($prefix)] } {
    set ::name_counts($prefix) 0
  }
  while { [$block findInst "${prefix}_$::name_counts($prefix)"] ne "NULL"
    || [$block findNet "${prefix}_$::name_counts($prefix)_net"] ne "NULL" } {
    incr ::name_counts($prefix)
  }
  set name "${prefix}_$::name_counts($prefix)"
  incr ::name_counts($prefix)
  return $name
}

# Split a clock net that the strongest driver leaves over the target
# In run 014 a leaf of dir_a_tracker.header_gate reached flops 120 um from
# its driver, 101.7 ps at TT behind a BUFx24. The loads beyond half of the
# farthest load's distance and the nearer loads each move to a BUFx12f at
# their middle, so that every load keeps the same number of stages and the
# long wire ends on a buffer input and not on clock pins.
proc split_clock_net { net_name } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] ok dx dy
  set loads {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set distance [expr { abs($x - $dx) + abs($y - $dy) }]
    lappend loads [list $iterm $distance $x $y]
    set farthest [expr { max($farthest, $distance) }]
  }
  set groups [dict create far {} near {}]
  foreach load $loads {
    dict lappend groups [expr { [lindex $load 1] > $farthest / 2.0 ? "far" : "near" }] $load
  }
  foreach side {far near} {
    set group [dict get $groups $side]
    if { [llength $group] == 0 } {
      continue
    }
    set name [free_name clock_split]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
    $buffer setSourceType TIMING
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    set sx 0.0
    set sy 0.0
    foreach load $group {
      lassign $load iterm distance x y
      $iterm disconnect
      $iterm connect $output
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr { int($sx / [llength $group]) }] [expr { int($sy / [llength $group]) }]
    $buffer setPlacementStatus PLACED
    utl::info FLW 979 [format "Clock net %s: %d of %d loads moved to %s." $net_name [llength $group] [llength $loads] $name]
  }
}

# Find the database net of a pin
# The timer's name of a net inside a hierarchy is not the database's flat
# name, so a lookup by name can miss; a pin without a net stops the stage.
proc db_net_of { pin } {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if { $net eq "NULL" || $net eq "" } {
    utl::error FLW 726 "Pin [get_full_name $pin] has no database net."
  }
  return $net
}

# Split a signal net whose loads see more slew than the limit allows
# In run 016 a BUFx24 drove one enable across dir_a's aligner queue to 103
# AND3 inputs, at up to 337.5 ps of slew at FF against Liberty's 320 ps, and
# repair_design found the net and inserted nothing: with its parasitics from
# the extraction, it reads every edited net on estimates, and these left the
# net within the limit. The loads are therefore cut by position, along the
# wider spread of the net, into groups of at most 32, and each group moves to
# a BUFx12f of the driver's threshold at its middle, which the original
# driver then feeds. The threshold keeps 30 ps below the limit for the
# ECO's fresh route.
set slew_split_limit 290.0
proc split_slow_net { net } {
  set block [ord::get_db_block]
  set net_name [$net getName]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    utl::warn FLW 812 "Net $net_name has no driving cell; not split."
    return
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] < 4 } {
    utl::warn FLW 813 "Net $net_name has [llength $loads] loads; not split, its driver must be sized."
    return
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set index [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -real -index $index $loads]
  set groups [expr { max(2, int(ceil([llength $loads] / 32.0))) }]
  set size [expr { int(ceil([llength $loads] / double($groups))) }]
  set driver_master [[$driver getInst] getMaster]
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$driver_master getName] -> flavor] } {
    set flavor L
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavor]
  if { $master eq "NULL" } {
    utl::error FLW 814 "No BUFx12f_ASAP7_75t_$flavor in the libraries."
  }
  for { set start 0 } { $start < [llength $loads] } { incr start $size } {
    set group [lrange $loads $start [expr { $start + $size - 1 }]]
    set name [free_name slew_split]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setSourceType TIMING
    set output [odb::dbNet_create $block "${name}_net"]
    set sx 0.0
    set sy 0.0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $output
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr { int($sx / [llength $group]) }] [expr { int($sy / [llength $group]) }]
    $buffer setPlacementStatus PLACED
  }
  utl::info FLW 815 [format "Net %s: %d loads of %s split over %d %s buffers." \
    $net_name [llength $loads] [[$driver getInst] getName] $groups [$master getName]]
}
proc split_slow_nets { limit } {
  set nets {}
  set worst 0.0
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $limit } {
      dict set nets [db_net_of $pin] 1
      set worst [expr { max($worst, $slew) }]
    }
  }
  utl::info FLW 816 [format "%d nets have loads over %.0f ps of slew, the worst at %.1f ps." \
    [dict size $nets] $limit $worst]
  foreach net [dict keys $nets] {
    # A clock net is left to the feed step, since a split would move its
    # balanced loads behind a new stage
    if { [$net getSigType] eq "CLOCK" } {
      utl::warn FLW 721 "Clock net [$net getName] has loads over [format %.0f $limit] ps of slew; not split."
      continue
    }
    split_slow_net $net
  }
}

# Feed each far load of a clock net over a chain of repeaters
# In run 019 the test-mode clock gate stood 270 um from the core_clk side
# buffer that feeds it, at 341.6 ps of slew at FF against Liberty's 320 ps.
# The clock stage shortens a feed only when it moves a gate to another net.
# Each clock net load over the slew threshold gets BUFx12f repeaters every
# 50 um on the line from its driver, as the clock stage lays its feeds, and
# the net's other loads stay where they are. Splitting such a net with
# odb edits in the hold session stopped OpenSTA in its required times, so
# this step edits alone and leaves the timing to the next session.
proc feed_far_clock_loads { limit } {
  set block [ord::get_db_block]
  set um [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set loads {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] || $slew <= $limit } {
      continue
    }
    set net [db_net_of $pin]
    if { [$net getSigType] eq "CLOCK" } {
      lappend loads [list [get_full_name $pin] $net $slew [sta::sta_to_db_pin $pin]]
    }
  }
  utl::info FLW 720 [format "%d clock net loads over %.0f ps of slew." [llength $loads] $limit]
  set count 0
  foreach load $loads {
    lassign $load pin_name net slew iterm
    set driver [$net getFirstOutput]
    if { $iterm eq "NULL" || $driver eq "NULL" } {
      utl::error FLW 722 "Clock load $pin_name has no driver or no instance pin."
    }
    lassign [$driver getAvgXY] ok from_x from_y
    lassign [$iterm getAvgXY] ok to_x to_y
    set distance [expr { (abs($to_x - $from_x) + abs($to_y - $from_y)) / double($um) }]
    set parts [expr { max(2, int(ceil($distance / 50.0))) }]
    set feed $net
    for { set k 1 } { $k < $parts } { incr k } {
      set name [free_name clock_far_feed]
      set buffer [odb::dbInst_create $block $master $name]
      set feed_net [odb::dbNet_create $block "${name}_net"]
      $feed_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $feed_net
      $buffer setLocation [expr { int($from_x + ($to_x - $from_x) * $k / double($parts)) }] \
        [expr { int($from_y + ($to_y - $from_y) * $k / double($parts)) }]
      $buffer setPlacementStatus PLACED
      set feed $feed_net
      incr count
    }
    $iterm disconnect
    $iterm connect $feed
    utl::info FLW 723 [format "%s: %.1f ps of slew, %.1f um from %s, fed over %d repeaters." \
      $pin_name $slew $distance [[$driver getInst] getName] [expr { $parts - 1 }]]
  }
}
set step $::env(LLRT_ECO_STEP)
set check [expr { $corner eq "fast" || $step eq "hold" ? "hold" : "setup" }]
if { $step eq "clock" } {
  set check "clock slew"
}
utl::info FLW 700 [format "ECO step %s in %s mode at the %s corner: worst %s slack %.1f ps before." \
  $step $mode $corner $check [worst]]
set critical_file $::env(RESULTS_DIR)/$::env(LLRT_ECO_CRITICAL)

# Setup-critical pins, as the slow corner sees them
# Each session loads one corner, so hold repair at the fast corner judges
# setup there too, where it has room to spare. In run 011 it put two hold
# buffers ahead of the trc_a_ready port buffer, which feeds both a flop
# that needed 2 ps of hold and two clock gates' enables, and those missed
# setup by 37.4 ps at SS. The setup session therefore lists every input pin
# within the guard at SS, and the hold sessions keep their buffers off the
# nets of the listed pins that also miss hold, so that the repair delays
# the hold-critical branch further down its path instead.
proc write_critical_pins { file limit } {
  set found 0
  set out [open $file w]
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $limit } {
      puts $out [get_full_name $pin]
      incr found
    }
  }
  close $out
  utl::info FLW 970 [format "Listed %d input pins under %.0f ps of setup slack at the slow corner." $found $limit]
}
proc guard_critical_nets { file margin } {
  if { ![file readable $file] } {
    utl::error FLW 971 "No list of setup-critical pins: $file."
  }
  set in [open $file]
  set names [split [string trim [read $in]] "\n"]
  close $in
  set nets {}
  set listed 0
  foreach name $names {
    if { $name eq "" } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      utl::error FLW 972 "Setup-critical pin $name is not in the design."
    }
    incr listed
    set slack [get_property $pin slack_min]
    if { [string is double -strict $slack] && $slack < $margin } {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  foreach net [dict values $nets] {
    set_dont_touch $net
  }
  utl::info FLW 973 [format "Of %d setup-critical pins, the nets of those under %.0f ps of hold slack are kept from hold buffers: %d nets." \
    $listed $margin [dict size $nets]]
  return [dict values $nets]
}

# Repair on the routed parasitics
# The global router is started first, because every cell edit calls on it
# and crashes without it. It holds no routes in this session, and setup
# buffering builds its trees from them (RSZ-0074), so setup repair keeps to
# threshold swaps and sizing. Hold repair is bounded to 10% more cells,
# because the repair at global route ground without progress on a few scan
# inputs (runs/007).
source $::env(FLOW_DIR)/port_release.tcl
set port_buffers [llrt_release_port_buffers]
global_route -start_incremental
if { $step eq "hold" } {
  # Slew at the fast corner
  # The 103 loads of one enable net, driven by a BUFx24 across dir_a's
  # aligner queue, reached up to 341 ps of slew at FF against 320 ps, while
  # the slow corner's repair saw them within the limit (runs/015). The nets
  # over the split threshold are split first (runs/017), and repair_design
  # then takes what else it finds.
  if { $corner eq "fast" && $mode eq "func" } {
    split_slow_nets $slew_split_limit
    repair_design -verbose
  }
  set guarded [guard_critical_nets $critical_file $hold_margin]
  # Keep the buffers placed when the repair reaches its bound (RSZ-0060)
  if { [catch { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose } message] } {
    utl::warn FLW 702 "Hold repair stopped: $message"
  }
  foreach net $guarded {
    unset_dont_touch $net
  }
} elseif { $step eq "feed" } {
  feed_far_clock_loads $slew_split_limit
} elseif { $step eq "setup" } {
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap sizeup" -skip_last_gasp -verbose
  write_critical_pins $critical_file [expr { $setup_margin + $hold_guard }]
} elseif { $step eq "clock" } {
  repair_clock_slew $clock_slew_target
} elseif { $step eq "skew" } {
  source $::env(FLOW_DIR)/eco_skew.tcl
  write_critical_pins $critical_file [expr { $setup_margin + $hold_guard }]
} elseif { $step eq "recheck" } {
  if { $mode ne "func" } {
    utl::error FLW 977 "The ECO's recheck runs in func mode."
  }
  # The test_mode nets
  # Every repair so far saw test_mode constant, under the functional
  # constraints' case analysis, and passed over its nets: the port buffer
  # drove seven gates across the die at 808 ps of slew at SS (runs/011).
  # The pin is freed for this repair alone.
  unset_case_analysis [get_ports test_mode]
  repair_design -verbose
  set_case_analysis 0 [get_ports test_mode]
  # Hold at the slow corner
  # The SRAM read paths carry the views' 10% derate, and 20 of them missed
  # hold at SS by up to 1.5 ps while FF passed (runs/015).
  set guarded [guard_critical_nets $critical_file $hold_margin]
  if { [catch { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose } message] } {
    utl::warn FLW 703 "Hold repair stopped: $message"
  }
  foreach net $guarded {
    unset_dont_touch $net
  }
  # Setup again, after the hold buffers
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap sizeup" -skip_last_gasp -verbose
} else {
  utl::error FLW 974 "Unknown ECO step $step."
}

# Legalize the new and resized cells
# Every other cell is locked, so that its pins stay where the routed wires
# reach them. A flop that legalization had moved lay under a kept wire and
# stopped the incremental route (DRT-1231, runs/013).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
    && [dict get $masters_before $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 958 "Locked [llength $locked] unchanged cells for legalization."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
llrt_fix_port_buffers $port_buffers
check_placement
global_route -end_incremental
global_connect
if { $step eq "feed" } {
  utl::info FLW 724 "ECO step feed in $mode mode at the $corner corner: not timed after its edits."
} else {
  utl::info FLW 701 [format "ECO step %s in %s mode at the %s corner: worst %s slack %.1f ps after, on the old parasitics." \
    $step $mode $corner $check [worst]]
}
write_db $::env(RESULTS_DIR)/$::env(LLRT_ECO_OUT)
