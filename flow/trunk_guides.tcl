# LLRT trunk guides on M6 and M7

# Return the trunk nets from the roots at the core_clk pin to the hubs
proc llrt_trunk_nets { block } {
  set nets {}
  set queue {}
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    if { [$iterm isInputSignal] && [regexp {^core_clk_root(_[0-9]+)?$} [[$iterm getInst] getName]] } {
      lappend queue [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [regexp {^core_clk_hub_[0-9]+_repeater_[0-9]+$} [[$iterm getInst] getName]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Return the guides and pins outside a net's largest joined group
# The detailed router stops with DRT-0218 on such a net. Guides join on one
# layer where they touch and between adjacent layers where they overlap; a
# pin joins a guide on its own layer that touches the pin's box.
proc llrt_guide_gaps { net } {
  set unit [expr { double([[$net getBlock] getDbUnitsPerMicron]) }]
  set items {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend items [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set guide_count [llength $items]
  foreach iterm [$net getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set box [$iterm getBBox]
    lappend items [list pin [[[lindex [$mpin getGeometry] 0] getTechLayer] getRoutingLevel] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  if { $guide_count == 0 } {
    return "no guides"
  }

  # Join the items in groups
  set count [llength $items]
  for { set i 0 } { $i < $count } { incr i } {
    set group($i) $i
  }
  for { set i 0 } { $i < $count } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      set a [lindex $items $i]
      set b [lindex $items $j]
      set a_pin [expr { [lindex $a 0] eq "pin" }]
      set b_pin [expr { [lindex $b 0] eq "pin" }]
      if { $a_pin && $b_pin } {
        continue
      }
      if { $a_pin } { set a [lrange $a 1 5] }
      if { $b_pin } { set b [lrange $b 1 5] }
      lassign $a level_a ax0 ay0 ax1 ay1
      lassign $b level_b bx0 by0 bx1 by1
      set step [expr { abs($level_a - $level_b) }]
      if { $step == 0 } {
        set joined [expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }]
      } elseif { $step == 1 && !$a_pin && !$b_pin } {
        set joined [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
      } else {
        set joined 0
      }
      if { !$joined } {
        continue
      }
      set root_a $i
      while { $group($root_a) != $root_a } { set root_a $group($root_a) }
      set root_b $j
      while { $group($root_b) != $root_b } { set root_b $group($root_b) }
      set group($root_a) $root_b
    }
  }

  # Report every item outside the largest group
  set roots {}
  for { set i 0 } { $i < $count } { incr i } {
    set root $i
    while { $group($root) != $root } { set root $group($root) }
    lappend roots $root
    incr size($root)
  }
  set main [lindex $roots 0]
  foreach root [array names size] {
    if { $size($root) > $size($main) } {
      set main $root
    }
  }
  set gaps {}
  for { set i 0 } { $i < $count } { incr i } {
    if { [lindex $roots $i] == $main } {
      continue
    }
    set item [lindex $items $i]
    if { [lindex $item 0] eq "pin" } {
      lappend gaps "pin [lindex $item 6]"
    } else {
      lassign $item level x0 y0 x1 y1
      lappend gaps [format "guide M%d (%.2f %.2f %.2f %.2f)" $level \
        [expr { $x0 / $unit }] [expr { $y0 / $unit }] [expr { $x1 / $unit }] [expr { $y1 / $unit }]]
    }
  }
  return $gaps
}

# Stop on a trunk net whose guides leave a pin or an island apart
proc llrt_check_trunk_guides { nets } {
  set failures 0
  foreach net $nets {
    set gaps [llrt_guide_gaps $net]
    if { [llength $gaps] > 0 } {
      incr failures
      utl::warn FLW 870 "Trunk net [$net getName]: apart from its guides: [join $gaps {; }]."
    }
  }
  if { $failures > 0 } {
    utl::error FLW 871 "$failures of [llength $nets] trunk nets have guides that do not join all their pins."
  }
  utl::info FLW 872 "Trunk guides: all [llength $nets] trunk nets join their pins."
}

# Lift the trunk's guides below M6 to M6 and M7
# The global router keeps clock nets above the leaves on M6 and M7 only where
# those layers have room in the gcell. Along an M7 strap (0.544 um in a
# 0.57 um gcell) it put two trunk runs on M5 for 47 to 50 um. Each such guide
# moves to the layer of its direction on M6 or M7, every trunk guide on M6
# and M7 widens by one gcell across its direction so that the detailed router
# can step off a strap, and each pin's gcell gets a guide on every layer from
# M1 to M7. The detailed router stops with DRT-0218 on a guide that joins
# no pin, so the lifted guides are checked before they are written.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set lowest [$m6 getRoutingLevel]
set tile [expr { [lindex [[$block getGCellGrid] getGridX] 1] - [lindex [[$block getGCellGrid] getGridX] 0] }]
set die [$block getDieArea]

# Find the trunk nets from the roots at the core_clk pin to the hubs
set trunk_nets [llrt_trunk_nets $block]
if { [llength $trunk_nets] == 0 } {
  utl::error FLW 990 "No core_clk trunk found for its guides."
}

# Check a database's guides alone, without lifting them
if { [info exists ::env(LLRT_TRUNK_GUIDES_CHECK)] && $::env(LLRT_TRUNK_GUIDES_CHECK) } {
  llrt_check_trunk_guides $trunk_nets
  return
}

# Return a box, given by its corners, widened by one gcell across a layer's
# direction and kept inside the die
proc widen { corners layer } {
  upvar tile tile die die
  lassign $corners x0 y0 x1 y1
  if { [$layer getDirection] eq "HORIZONTAL" } {
    return [odb::new_Rect $x0 [expr { max([$die yMin], $y0 - $tile) }] $x1 [expr { min([$die yMax], $y1 + $tile) }]]
  }
  return [odb::new_Rect [expr { max([$die xMin], $x0 - $tile) }] $y0 [expr { min([$die xMax], $x1 + $tile) }] $y1]
}

set moved 0
set moved_length 0
foreach net $trunk_nets {
  # Collect the gcells of the net's pins
  # A wide pin's access guide can lie in the gcell beside its centre's, so
  # the gcell of each single-gcell guide that reaches a pin counts too.
  set pin_cells {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend pin_cells [list [expr { $x / $tile }] [expr { $y / $tile }]]
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [$guide isCongested] [$guide isConnectedToTerm]]
    if { [$guide isConnectedToTerm] && [$box dx] <= $tile && [$box dy] <= $tile } {
      lappend pin_cells [list [expr { ([$box xMin] + [$box xMax]) / 2 / $tile }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 / $tile }]]
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer via corners congested term
    lassign $corners x0 y0 x1 y1
    set cell [list [expr { ($x0 + $x1) / 2 / $tile }] [expr { ($y0 + $y1) / 2 / $tile }]]
    set single [expr { $x1 - $x0 <= $tile && $y1 - $y0 <= $tile }]
    if { [$layer getRoutingLevel] >= $lowest } {
      set guide [odb::dbGuide_create $net $layer $via [widen $corners $layer] $congested]
    } elseif { $single && $cell in $pin_cells } {
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    } else {
      set target [expr { [$layer getDirection] eq "HORIZONTAL" ? $m6 : $m7 }]
      set other [expr { $target eq $m6 ? $m7 : $m6 }]
      set guide [odb::dbGuide_create $net $target $other [widen $corners $target] $congested]
      incr moved
      incr moved_length [expr { max($x1 - $x0, $y1 - $y0) }]
    }
    $guide setIsConnectedToTerm $term
  }

  # Stack each pin's gcell from M1 to M7
  # A run lifted off M4 or M5 leaves its pin's stack short of M6.
  foreach cell [lsort -unique $pin_cells] {
    lassign $cell cx cy
    set box [odb::new_Rect [expr { $cx * $tile }] [expr { $cy * $tile }] [expr { ($cx + 1) * $tile }] [expr { ($cy + 1) * $tile }]]
    for { set level 1 } { $level <= [$m7 getRoutingLevel] } { incr level } {
      set layer [$tech findRoutingLayer $level]
      set via [$tech findRoutingLayer [expr { $level < [$m7 getRoutingLevel] ? $level + 1 : $level - 1 }]]
      odb::dbGuide_create $net $layer $via $box 0
    }
  }
}
utl::info FLW 991 [format "Trunk guides: %d nets, %d guides below M6 away from pins lifted to M6 and M7 (%.1f um)." \
  [llength $trunk_nets] $moved [expr { $moved_length / double([$block getDbUnitsPerMicron]) }]]

# Check the lifted guides
llrt_check_trunk_guides $trunk_nets
