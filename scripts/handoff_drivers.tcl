# LLRT hand-off driver delays

set started [clock seconds]

# Message commands for the flow's Liberty reader
namespace eval utl {
  proc info { tool id message } {
    puts "\[INFO $tool-[format %04d $id]\] $message"
  }
  proc error { tool id message } {
    ::error "$tool-[format %04d $id]: $message"
  }
}
source [file join [file dirname [info script]] .. flow liberty.tcl]
llrt_read_liberty $::env(DRIVERS_LIBS) $::env(DRIVERS_WORK)/liberty
read_liberty $::env(DRIVERS_MODEL)
read_verilog $::env(DRIVERS_WRAPPER)
link_design llrt_drivers

# Drive every pin of the tool's model as a parent session would
# Each input is delayed by zero from an ideal clock, through the mode's
# driving cell into the pin's lumped capacitance, with the mode's derates.
# The arrival at the pin is the delay that the parent adds ahead of the
# model's arcs, which scripts/handoff.tcl takes out of them.
read_sdc $::env(DRIVERS_SDC)
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Write one line an input pin: name and arrival in ps for rise max, rise
# min, fall max and fall min
set stream [open $::env(DRIVERS_OUT) w]
set count 0
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  set pin [sta::find_pin "u_block/$name"]
  if { $pin eq "NULL" || $pin eq "" } {
    error "handoff_drivers: no pin u_block/$name"
  }
  set vertex [lindex [$pin vertices] 0]
  set row [list $name]
  foreach rf {rise fall} {
    foreach side {max min} {
      set time ""
      set paths [$vertex path_iterator $rf $side]
      while { [$paths has_next] } {
        set path [$paths next]
        # Take the probe clock's arrival alone. The model's pins also hold
        # unclocked path segment starts, at zero.
        if { ![regexp {^\S+ \S+ [v^](max|min) probe [v^] } [$path tag]] } {
          continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if { $time ne "" && abs($arrival - $time) > 1e-4 } {
          error "handoff_drivers: $name has $rf $side arrivals $time and $arrival ps"
        }
        set time $arrival
      }
      $paths finish
      if { $time eq "" } {
        error "handoff_drivers: no $rf $side arrival at u_block/$name"
      }
      lappend row [format %.5f $time]
    }
  }
  puts $stream [join $row " "]
  incr count
}
close $stream
puts [format "handoff_drivers: wrote the driver delays of %d input pins (%d s)" $count \
  [expr { [clock seconds] - $started }]]
