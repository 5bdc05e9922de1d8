# LLRT scan chain order by clock leaf

# Reorder each chain, leaf net by leaf net, once the tree is built
# flow/scan.tcl stitches the chains along horizontal bands before the tree
# exists, so a chain hopped between leaf nets about 1,000 times, and each hop
# onto a later leaf took a hold buffer in func (runs/013). Each chain keeps its
# flops, ports and length. Its flops are taken leaf by leaf, the leaves in a
# nearest-neighbour tour whose cost counts 1 um for each ps that the next leaf
# arrives later than the current one, and the flops of a leaf in a
# nearest-neighbour walk from the previous flop.

set block [ord::get_db_block]
set ::llrt_scan_um [$block getDbUnitsPerMicron]
set ::llrt_late_cost 1.0

# Return the scan input pins and the buffers on the way from a net
proc scan_loads { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if { $pin eq "SI" } {
      lappend found [list si $iterm]
    } elseif { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      lappend found [list buffer $iterm]
    }
  }
  return $found
}

# Follow a chain from a net to the next scan input, through buffers
proc next_scan_input { net } {
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach entry [scan_loads $current] {
      lassign $entry kind iterm
      if { $kind eq "si" } {
        return $iterm
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend queue $output
      }
    }
  }
  return ""
}

# Return whether a net reaches a block pin through buffers alone
proc reaches_bterm { net bterm } {
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach other [$current getBTerms] {
      if { [$other getName] eq [$bterm getName] } {
        return 1
      }
    }
    foreach iterm [$current getITerms] {
      if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] } {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend queue $output
        }
      }
    }
  }
  return 0
}

# Return the pin to move onto the new last flop's output
# Only a buffer whose output drives the scan_out pin alone can move. A buffer
# nearer the old last flop can also carry that flop's functional loads, and
# moving it once gave two registers the new last flop's data (runs/015).
# Without such a buffer the block pin itself moves.
proc tail_pin { bterm } {
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $driver ne "" && $loads == 0 && [llength [$net getBTerms]] == 1 \
         && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
    return [list iterm [[$driver getInst] findITerm A]]
  }
  return [list bterm $bterm]
}

# Return each functional load that a flop drives through buffers, as a dict
# from the load to the flop
proc functional_loads { members } {
  set loads {}
  foreach inst $members {
    set queue [list [[$inst findITerm QN] getNet]]
    set seen {}
    while { [llength $queue] } {
      set queue [lassign $queue current]
      if { $current eq "NULL" || [dict exists $seen [$current getName]] } {
        continue
      }
      dict set seen [$current getName] 1
      foreach bterm [$current getBTerms] {
        if { ![string match scan_out* [$bterm getName]] } {
          dict set loads "port [$bterm getName]" [$inst getName]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { [regexp {^(BUF|HB)} [[$load getMaster] getName]] } {
          lappend queue [[$load findITerm Y] getNet]
        } elseif { $pin ne "SI" } {
          dict set loads "[$load getName]/$pin" [$inst getName]
        }
      }
    }
  }
  return $loads
}

# Return a flop's clock arrival in ps, early, through the map of timing pins
# that flow/clock_repair.tcl keeps
proc clock_arrival { inst } {
  set iterm [$inst findITerm CLK]
  if { ![dict exists $::timing_pin $iterm] } {
    utl::error FLW 965 "No timing pin for [$inst getName]/CLK."
  }
  set arrival [get_property [dict get $::timing_pin $iterm] arrival_min_rise]
  return [expr { $arrival eq "" || $arrival eq "INF" ? 0.0 : $arrival }]
}

# Return the Manhattan distance in um between two instances
proc inst_distance { a b } {
  lassign [dict get $::llrt_scan_xy $a] ax ay
  lassign [dict get $::llrt_scan_xy $b] bx by
  return [expr { (abs($ax - $bx) + abs($ay - $by)) / double($::llrt_scan_um) }]
}

# Order the flops of one chain
proc leaf_order { members first } {
  set leaves {}
  foreach inst $members {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set arrival {}
  set center {}
  dict for {leaf insts} $leaves {
    set sum 0.0
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
      set sum [expr { $sum + [clock_arrival $inst] }]
      lassign [dict get $::llrt_scan_xy $inst] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set count [llength $insts]
    dict set arrival $leaf [expr { $sum / $count }]
    dict set center $leaf [list [expr { $sx / $count }] [expr { $sy / $count }]]
  }

  set ordered {}
  set current $first
  set leaf [[[$first findITerm CLK] getNet] getName]
  while { 1 } {
    # Walk the leaf's flops from the current flop
    set left [dict get $leaves $leaf]
    dict unset leaves $leaf
    while { [llength $left] } {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $left {
        set distance [inst_distance $current $inst]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set current [lindex $left $best]
      lappend ordered $current
      set left [lreplace $left $best $best]
    }
    if { [dict size $leaves] == 0 } {
      break
    }

    # Take the next leaf by distance, with a cost for a later clock
    lassign [dict get $::llrt_scan_xy $current] x y
    set next ""
    set next_cost 0
    dict for {candidate insts} $leaves {
      set nearest -1
      foreach inst $insts {
        lassign [dict get $::llrt_scan_xy $inst] ix iy
        set distance [expr { (abs($ix - $x) + abs($iy - $y)) / double($::llrt_scan_um) }]
        if { $nearest < 0 || $distance < $nearest } {
          set nearest $distance
        }
      }
      set late [expr { max(0.0, [dict get $arrival $candidate] - [dict get $arrival $leaf]) }]
      set cost [expr { $nearest + $::llrt_late_cost * $late }]
      if { $next eq "" || $cost < $next_cost } {
        set next $candidate
        set next_cost $cost
      }
    }
    set leaf $next
  }
  return $ordered
}

# Count a chain's hops between leaf nets
proc leaf_hops { members } {
  set hops 0
  set previous ""
  foreach inst $members {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $previous ne "" && $leaf ne $previous } {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

set total_before 0
set total_after 0
set removed 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # Trace the chain as stitched
  set members {}
  set head ""
  set buffers {}
  set net [$scan_in getNet]
  while { 1 } {
    set si [next_scan_input $net]
    if { $si eq "" } {
      break
    }
    if { $head eq "" } {
      set head [$si getNet]
    }
    set inst [$si getInst]
    if { [lsearch -exact $members $inst] >= 0 } {
      utl::error FLW 960 "Scan chain $chain loops at [$inst getName]."
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  if { [llength $members] == 0 } {
    utl::error FLW 961 "Scan chain $chain has no flop."
  }
  if { ![reaches_bterm $net $scan_out] } {
    utl::error FLW 962 "Scan chain $chain: [[lindex $members end] getName] does not reach scan_out\[$chain\]."
  }
  set tail [tail_pin $scan_out]
  set loads_before [functional_loads $members]

  # Order the chain by leaf, from its first flop
  set ::llrt_scan_xy {}
  foreach inst $members {
    dict set ::llrt_scan_xy $inst [$inst getLocation]
  }
  set ordered [leaf_order $members [lindex $members 0]]

  # Move a synchronizer's first stage away from the chain's end
  if { [string match *stage1* [[lindex $ordered end] getName]] } {
    for { set i [expr { [llength $ordered] - 2 }] } { $i >= 0 } { incr i -1 } {
      if { ![string match *stage1* [[lindex $ordered $i] getName]] } {
        set last [lindex $ordered end]
        set ordered [lreplace $ordered end end [lindex $ordered $i]]
        set ordered [lreplace $ordered $i $i $last]
        break
      }
    }
  }

  set before [leaf_hops $members]
  set after [leaf_hops $ordered]
  incr total_before $before
  incr total_after $after

  # Collect the buffers between flops, which the new order may leave idle
  foreach inst $members {
    set queue [list [[$inst findITerm QN] getNet]]
    while { [llength $queue] } {
      set queue [lassign $queue current]
      foreach entry [scan_loads $current] {
        lassign $entry kind iterm
        if { $kind eq "buffer" } {
          set buffer [$iterm getInst]
          if { ![dict exists $buffers [$buffer getName]] } {
            dict set buffers [$buffer getName] $buffer
            lappend queue [[$buffer findITerm Y] getNet]
          }
        }
      }
    }
  }

  # Stitch the new order
  set previous $head
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lassign $tail kind pin
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $previous
  if { $kind eq "bterm" && $old_net ne $previous && [$old_net getName] eq [$scan_out getName] \
         && [llength [$old_net getITerms]] > 0 } {
    $old_net rename "scan_tail_${chain}_net"
  }

  # Remove buffers that now drive nothing
  set idle 1
  while { $idle } {
    set idle {}
    dict for {name buffer} $buffers {
      set output [[$buffer findITerm Y] getNet]
      set loads 0
      if { $output ne "NULL" } {
        foreach iterm [$output getITerms] {
          if { [$iterm isInputSignal] } {
            incr loads
          }
        }
        incr loads [llength [$output getBTerms]]
      }
      if { $loads == 0 } {
        lappend idle $name
      }
    }
    foreach name $idle {
      set buffer [dict get $buffers $name]
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if { $output ne "NULL" } {
        odb::dbNet_destroy $output
      }
      dict unset buffers $name
      incr removed
    }
    set idle [llength $idle]
  }
  # Check that every functional load kept its flop
  set loads_after [functional_loads $ordered]
  dict for {load flop} $loads_before {
    if { ![dict exists $loads_after $load] || [dict get $loads_after $load] ne $flop } {
      set now [expr { [dict exists $loads_after $load] ? [dict get $loads_after $load] : "nothing" }]
      utl::error FLW 966 "Scan chain $chain: the reorder moved $load from $flop to $now."
    }
  }
  if { [dict size $loads_after] != [dict size $loads_before] } {
    utl::error FLW 967 "Scan chain $chain: the reorder changed the functional loads from [dict size $loads_before] to [dict size $loads_after]."
  }

  utl::info FLW 963 [format "Scan chain %2d: %5d flops, %4d leaf hops before, %4d after, ends on %s." \
    $chain [llength $ordered] $before $after [[lindex $ordered end] getName]]
}
utl::info FLW 964 "Scan chains reordered by leaf: $total_before leaf hops before, $total_after after, $removed idle buffers removed."
