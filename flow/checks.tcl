# LLRT flow checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
set failures 0

proc fail { message } {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# Load the design and the constraints of one mode
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LLRT_DB)
set block [ord::get_db_block]
puts "checks: $::env(LLRT_DB) with $::env(LLRT_SDC)"

# Read the constraints, failing on any object that matches nothing
utl::teeStringBegin
read_sdc $::env(LLRT_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if { [regexp {not found|no valid objects} $line] } {
    fail "constraint matches nothing: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Find the output ports that carry a generated clock
# A forwarded clock (cfg_clk_out) is the reference of the outputs that count
# from it, not data, so it has no output delay of its own and check_setup lists
# it as an unconstrained endpoint. Sign-off accepts it, so skip that case alone.
set clock_ports {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    continue
  }
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if { $port ne "" && [get_property $port direction] eq "output" } {
      dict set clock_ports [get_full_name $source] [get_name $clock]
    }
  }
}

# Check that every endpoint and clock is constrained
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [utl::teeStringEnd]]
set section ""
set counts {}
set names {}
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: There (?:is|are) (\d+) (.+?)\.$} $line -> count section] } {
    dict set counts $section $count
    dict set names $section {}
    continue
  }
  set name [string trim $line]
  if { [string match "unconstrained endpoint*" $section] && [dict exists $clock_ports $name] } {
    puts "checks: $name carries generated clock [dict get $clock_ports $name], not an endpoint"
    dict incr counts $section -1
  } elseif { $name ne "" } {
    dict lappend names $section $name
    dict incr counts $section [expr { $section eq "" }]
  }
}
dict for {section count} $counts {
  if { $count > 0 } {
    fail "check_setup: $count $section | [join [lrange [dict get $names $section] 0 2] " | "]"
  }
}

# Check that each macro is placed, fixed, on the grid, inside the L and
# clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
lassign [llrt::notch] notch_x notch_y
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue] } }]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
    || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name is outside the core"
  }
  if { [$box xMin] < $notch_x && [$box yMin] < $notch_y } {
    fail "macro $name reaches into the notch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
      && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "checks: [llength $macros] macros"

# Check that every supply pin is on its supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      incr open_supplies
      if { $open_supplies <= 5 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
if { $open_supplies > 5 } {
  fail "[expr { $open_supplies - 5 }] more supply pins open"
}
# Before legalization the cells are off their rows, so only the grid, the
# macros and the taps are checked then
set grid_args [expr { $::env(LLRT_LEGAL) ? {} : {-floorplanning} }]
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$grid_args } result] || $result == 0 } {
    fail "check_power_grid $net: $result"
  }
}

if { $failures > 0 } {
  puts "checks: $failures failures"
  exit 1
}
puts "checks: passed"
