# LLRT synthesis report

set results build/flow/results/asap7/llrt/base
if { [info exists ::env(LLRT_RESULTS)] } {
  set results $::env(LLRT_RESULTS)
}
read_db $results/1_synth.odb
set block [ord::get_db_block]

# Count cells, flops and area by threshold voltage
set count 0
set area 0.0
set macro_area 0.0
set flops 0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $cell_area }]
    continue
  }
  incr count
  set area [expr { $area + $cell_area }]
  if { [regexp {^(DFF|SDF)} [$master getName]] } {
    incr flops
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
    dict incr vt_count $vt
  }
}
puts [format "cells          %7d (without macros)" $count]
puts [format "flops          %7d" $flops]
puts [format "cell area      %9.1f um2" $area]
puts [format "macro area     %9.1f um2" $macro_area]
dict for {vt n} $vt_count {
  puts [format "%-4s share      %6.1f %%" $vt [expr { 100.0 * $n / $count }]]
}
