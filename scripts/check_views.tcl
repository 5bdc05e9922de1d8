# LLRT view check sessions

set step $::env(VIEWS_STEP)
set work $::env(VIEWS_WORK)
set started [clock seconds]

proc progress { message } {
  upvar #0 started started
  puts [format "check_views: %s (%d s)" $message [expr { [clock seconds] - $started }]]
}

# Return a port's worst slack on one side from its timed paths, INF where none is
proc path_slack { port side } {
  if { [get_property $port direction] eq "input" } {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  set worst INF
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq "INF" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Write each port's worst setup and hold slack in ps, INF where no path is timed.
# Take a constant port and an input without loads as untimed, because
# OpenSTA gives the one a slack of 0 and the other the slack of another
# port's clock in this design. Hold a sample of the vertex slacks to the
# slacks of the ports' own paths.
proc write_slacks { file_name } {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set rows {}
  set sample {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    set constant [expr { [sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1} }]
    if { $constant || ($direction eq "input" && $loads == 0) } {
      set slacks {INF INF}
    } else {
      set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    if { $name ni $sources && !$constant && $loads > 0 && ![regexp {\[([1-9][0-9]*)\]$} $name] } {
      lappend sample $port $slacks
    }
    lappend rows [format "%s %s %s %s" $name $direction {*}$slacks]
  }
  foreach {port slacks} $sample {
    foreach side {max min} slack $slacks {
      set found [path_slack $port $side]
      if { ($slack eq "INF") != ($found eq "INF") || ($slack ne "INF" && abs($slack - $found) > 0.01) } {
        error "check_views: [get_full_name $port] $side: vertex slack $slack, worst path $found"
      }
    }
  }
  set sampled [expr { [llength $sample] / 2 }]
  set stream [open $file_name w]
  puts $stream [join [lsort $rows] \n]
  close $stream
  progress "wrote the slacks of [llength $rows] ports to $file_name, $sampled of them held to their paths"
}

# Write each timed output's launch clocks and the clock reconvergence
# credit of its worst setup and hold slack, in ps: the slack with the credit
# less the slack without it
proc write_outputs { file_name } {
  set rows {}
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set clocks {}
    foreach rf {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $rf $side]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ [v^](?:max|min) (\S+)( [v^])?( \(clock)?} [$path tag] -> clock edge clock_path] } {
            error "check_views: tag of $name not understood: [$path tag]"
          }
          if { $clock_path eq "" && $clock ne "unclocked" } {
            lappend clocks $clock
          }
        }
        $paths finish
      }
    }
    if { $clocks ne "" } {
      dict set rows $name [list [join [lsort -unique $clocks] ,] [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  sta::set_crpr_enabled 0
  set stream [open $file_name w]
  dict for {name row} $rows {
    lassign $row clocks setup hold
    set port [get_ports $name]
    set credits {}
    foreach with [list $setup $hold] without [list [get_property $port slack_max] [get_property $port slack_min]] {
      lappend credits [expr { $with eq "INF" || $without eq "INF" ? 0.0 : $with - $without }]
    }
    puts $stream [format "%s %s %.4f %.4f" $name $clocks {*}$credits]
  }
  close $stream
  sta::set_crpr_enabled 1
  progress "wrote the launch clocks and clock reconvergence credits of [dict size $rows] outputs to $file_name"
}

# Write the database's outline and ports
if { $step eq "outline" } {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set stream [open $work/outline.txt w]
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  for { set i 0 } { $i < [$points size] } { incr i } {
    set point [$points get $i]
    lappend corners [expr { double([$point x]) / $units }] [expr { double([$point y]) / $units }]
  }
  puts $stream "outline $corners"
  foreach bterm [$block getBTerms] {
    puts $stream "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  }
  close $stream
  progress "wrote the outline and [llength [$block getBTerms]] ports of $::env(VIEWS_DB)"
  exit
}

# Load one corner
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
# Give the model session, which runs in sta, the flow's message commands
if { [info commands utl::info] eq "" } {
  namespace eval utl {
    proc info { tool id message } {
      puts "\[INFO $tool-[format %04d $id]\] $message"
    }
    proc error { tool id message } {
      ::error "$tool-[format %04d $id]: $message"
    }
  }
}
source [file join [file dirname [info script]] .. flow liberty.tcl]
llrt_read_liberty $::env(VIEWS_LIBS) $work/liberty

# Time the final database flat, with the mode's constraints as sign-off reads them
if { $step eq "flat" } {
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
  progress "read $::env(VIEWS_DB) and its parasitics at the $corner corner"
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  write_sdc -no_timestamp $work/flat_${mode}_${corner}.sdc
  progress "read $::env(VIEWS_SDC) in $mode mode"
  report_worst_slack -max
  report_worst_slack -min
  progress "timed the database flat"

  # Write the clock arrival at each reference register of the port budgets.
  # A delay with -reference_pin counts from the late arrival for max and
  # the early arrival for min, on the clock's rising edge.
  set stream [open $work/references_${mode}_${corner}.txt w]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set vertex [lindex [$pin vertices] 0]
    set late [dict get [::clock_arrival::edges $vertex rise max] [list $clock default rise]]
    set early [dict get [::clock_arrival::edges $vertex rise min] [list $clock default rise]]
    puts $stream [format "%s %s %.4f %.4f" $label $clock [sta::time_sta_ui $late] [sta::time_sta_ui $early]]
  }
  close $stream

  # Write the arrival of each clock that leaves the block on a port
  set stream [open $work/clock_outputs_${mode}_${corner}.txt w]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [get_ports -quiet [get_full_name $source]]
      if { $port eq "" || [get_property $port direction] ne "output" } {
        continue
      }
      set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
      set name [get_name $clock]
      set late [dict get [::clock_arrival::edges $vertex rise max] [list $name default rise]]
      set early [dict get [::clock_arrival::edges $vertex rise min] [list $name default rise]]
      puts $stream [format "%s %s %.4f %.4f" [get_full_name $port] $name [sta::time_sta_ui $late] \
        [sta::time_sta_ui $early]]
    }
  }
  close $stream
  write_slacks $work/slacks_flat_${mode}_${corner}.txt
  write_outputs $work/outputs_flat_${mode}_${corner}.txt
  exit
}

# Time the Liberty model in a wrapper that holds one instance of it
if { $step eq "model" } {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design llrt_views
  progress "linked $::env(VIEWS_MODEL) at the $corner corner"
  read_sdc $::env(VIEWS_SDC)
  progress "read $::env(VIEWS_SDC) in $mode mode"
  report_worst_slack -max
  report_worst_slack -min
  write_slacks $work/slacks_model_${mode}_${corner}.txt
  exit
}

error "check_views: unknown step $step"
