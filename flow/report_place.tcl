# LLRT placement report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LLRT_DB)
read_sdc $::env(LLRT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Summarize setup and hold at each corner
foreach corner {slow fast} {
  puts [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

# Count the cells by threshold voltage
set cells 0
set vt_count [dict create L 0 R 0 SL 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / 1e6 }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
    dict incr vt_count $vt
  }
}
puts [format "cells %d, area %.0f um2, SLVT %.1f %%, LVT %.1f %%" $cells $area \
  [expr { 100.0 * [dict get $vt_count SL] / $cells }] [expr { 100.0 * [dict get $vt_count L] / $cells }]]

# List the worst endpoints with their start, depth and slack
puts "\nslack_ps  depth  startpoint -> endpoint"
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if { [catch { get_name [get_cells -of_objects $pin] } inst] } {
      set inst [get_full_name $pin]
    }
    if { $inst ne $previous } {
      incr depth
      set previous $inst
    }
  }
  puts [format "%8.1f  %5d  %s -> %s" [get_property $path_end slack] [expr { $depth - 2 }] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Show the worst path in full
puts ""
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
