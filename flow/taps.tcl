# LLRT tap cells

source $::env(FLOW_DIR)/setup.tcl

set tap_name $::env(TAP_CELL_NAME)
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_name]

# Cut rows around the macros and place the kit's taps and end caps
tapcell -distance 25 -tapcell_master $tap_name -endcap_master $tap_name \
  -halo_width_x $llrt::macro_halo -halo_width_y $llrt::macro_halo

# Collect the taps of each row by its y
set taps_at {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    dict lappend taps_at [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}

# The stock script leaves short rows, such as those in the macro channels,
# without a tap. Walk every row and add a tap wherever a site lies farther
# than the reach from every tap of its row.
set reach [llrt::dbu 25.0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_width [$tap_master getWidth]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set start [$box xMin]
  set end [expr { [$box xMax] - $tap_width }]
  set y [$box yMin]
  set taps [expr { [dict exists $taps_at $y] ? [dict get $taps_at $y] : {} }]
  set row_taps [lsort -integer [lmap x $taps { expr { $x >= $start && $x <= $end ? $x : [continue] } }]]
  set x $start
  while { $x <= $end } {
    set covering [lmap tap $row_taps { expr { abs($tap - $x) <= $reach ? $tap : [continue] } }]
    if { [llength $covering] > 0 } {
      set x [expr { [lindex [lsort -integer $covering] end] + $reach + $site_width }]
      continue
    }
    set new_x [expr { min($x + $reach, $end) }]
    set new_x [expr { $start + (($new_x - $start) / $site_width) * $site_width }]

    # Step off a neighbouring tap or end cap
    while { [llength [lmap tap $row_taps { expr { abs($tap - $new_x) < $tap_width ? $tap : [continue] } }]] > 0 } {
      incr new_x $site_width
    }
    set inst [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $new_x $y
    $inst setPlacementStatus LOCKED
    lappend row_taps $new_x
    set row_taps [lsort -integer $row_taps]
    incr added
    set x [expr { $new_x + $reach + $site_width }]
  }
}
puts "llrt: added $added taps to rows that the stock script leaves short"
