# The path from the north rst_n pin to the reset gates of slice 3 is about 700 um long and has 359 ps at
# SS. Left to the repairs it became a chain of some twenty inverters with one unbuffered wire across the
# slices, so its stages stand at fixed sites here and are kept from later repair. The top channel has no
# rows, so its 225 um span has no stage. Sourced by ports.tcl, whose block, dbu and reset_gates it uses.

set tree_master [[ord::get_db] findMaster $::env(RESET_TREE_CELL)]
if { $tree_master == "NULL" } {
  utl::error FLW 910 "No master $::env(RESET_TREE_CELL) for the rst_n tree."
}
set tree_width [$tree_master getWidth]
set rst_net [$block findNet rst_n]
set rst_bterm [$block findBTerm rst_n]
if { $rst_net == "NULL" || $rst_bterm == "NULL" } {
  utl::error FLW 911 "No rst_n port or net."
}

# the gates and the other loads of rst_n
set gate_inputs {}
set other_loads {}
foreach iterm [$rst_net getITerms] {
  set inst [$iterm getInst]
  if { [dict exists $reset_gates [$inst getName]] } {
    lappend gate_inputs $iterm
  } else {
    lappend other_loads $iterm
  }
}
if { [llength $gate_inputs] != [dict size $reset_gates] || [llength $gate_inputs] == 0 } {
  utl::error FLW 912 "rst_n reaches [llength $gate_inputs] of [dict size $reset_gates] reset gates."
}

# figures of the floorplan
proc box_center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
set slices {}
set sensor ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "rxe_slice" } {
    lappend slices [list [[$inst getBBox] yMax] $inst]
  } elseif { $master == "rxe_sensor" } {
    set sensor $inst
  }
}
set slices [lmap entry [lsort -integer -decreasing -index 0 $slices] { lindex $entry 1 }]
if { [llength $slices] != 4 || $sensor == "" } {
  utl::error FLW 913 "The rst_n tree needs four slices and the sensor."
}
set ::reset_tree_slices $slices
proc slice_box { index } {
  return [[lindex $::reset_tree_slices $index] getBBox]
}
if { [llength [$rst_bterm getBPins]] == 0 } {
  utl::error FLW 914 "rst_n has no pin."
}
lassign [box_center [[lindex [$rst_bterm getBPins] 0] getBBox]] pin_x pin_y
set top_channel [expr { ([[slice_box 0] yMin] + [[slice_box 1] yMax]) / 2 }]
set middle_channel [expr { ([[slice_box 1] yMin] + [[slice_box 2] yMax]) / 2 }]
set bottom_channel [expr { ([[slice_box 2] yMin] + [[slice_box 3] yMax]) / 2 }]
set slice_west [[slice_box 0] xMin]
set east_x [expr { ([[slice_box 0] xMax] + [[$block getDieArea] xMax]) / 2 }]
set sensor_east [[$sensor getBBox] xMax]
set step [expr { 2 * $dbu }]

# cells that stand already: taps, port buffers, reset gates
set ::reset_tree_dbu $dbu
set ::reset_tree_block $block
set ::reset_tree_master $tree_master
set ::reset_tree_width $tree_width
set standing {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} } {
    continue
  }
  set box [$inst getBBox]
  lappend standing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::reset_tree_standing $standing
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set ::reset_tree_rows $rows

# the free site nearest to a point, within 20 um of its height
proc free_site { x y width } {
  set best ""
  set best_cost ""
  set reach [expr { 20 * $::reset_tree_dbu }]
  foreach entry $::reset_tree_rows {
    lassign $entry row_x1 row_y1 row_x2 row_y2 row
    if { abs(($row_y1 + $row_y2) / 2 - $y) > $reach || $row_x2 - $row_x1 < $width } {
      continue
    }
    set site [[$row getSite] getWidth]
    set blocked {}
    foreach box $::reset_tree_standing {
      lassign $box x1 y1 x2 y2
      if { $y1 < $row_y2 && $y2 > $row_y1 && $x2 > $row_x1 && $x1 < $row_x2 } {
        lappend blocked [list $x1 $x2]
      }
    }
    set candidates [list $x]
    foreach span $blocked {
      lappend candidates [lindex $span 1] [expr { [lindex $span 0] - $width }]
    }
    foreach candidate $candidates {
      set candidate [expr { max($row_x1, min($row_x2 - $width, $candidate)) }]
      set candidate [expr { $row_x1 + (($candidate - $row_x1 + $site - 1) / $site) * $site }]
      if { $candidate + $width > $row_x2 } {
        set candidate [expr { $candidate - $site }]
      }
      set free 1
      foreach span $blocked {
        if { [lindex $span 0] < $candidate + $width && [lindex $span 1] > $candidate } {
          set free 0
          break
        }
      }
      if { !$free } {
        continue
      }
      set cost [expr { abs($candidate - $x) + abs($row_y1 - $y) }]
      if { $best_cost == "" || $cost < $best_cost } {
        set best [list $candidate $row]
        set best_cost $cost
      }
    }
  }
  if { $best == "" } {
    utl::error FLW 915 "No free site for a stage of the rst_n tree near ([expr { $x / $::reset_tree_dbu }], [expr { $y / $::reset_tree_dbu }]) um."
  }
  return $best
}

# one stage: a cell at the site nearest (x, y), driven from the input net, and its output net; the cell is
# kept, and the nets of the tree are kept below, not that of the synchronizer's buffer
proc tree_stage { name input x y } {
  set site [free_site [expr { round($x) }] [expr { round($y) }] $::reset_tree_width]
  lassign $site site_x row
  set inst [odb::dbInst_create $::reset_tree_block $::reset_tree_master $name]
  set output [odb::dbNet_create $::reset_tree_block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::reset_tree_standing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setDoNotTouch 1
  return $output
}

# every load moves off rst_n onto the stage that drives it
set kept {}
foreach iterm [concat $gate_inputs $other_loads] {
  lappend kept [$iterm getInst] [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}
set below_pin [expr { $pin_y - $step }]
set root [tree_stage reset_tree_pin $rst_net $pin_x $below_pin]
set synchronizer [tree_stage reset_sync_buffer $rst_net [expr { $pin_x + $step }] $below_pin]
foreach iterm $other_loads {
  $iterm connect $synchronizer
}
set strip_node [tree_stage reset_tree_strip $root $pin_x $top_channel]
set top_west [tree_stage reset_tree_top_west $strip_node [expr { $slice_west - $step }] $top_channel]
set top_east [tree_stage reset_tree_top_east $top_west $east_x $top_channel]
set middle_west [tree_stage reset_tree_middle_west $strip_node $pin_x $middle_channel]
set middle_sensor [tree_stage reset_tree_middle_sensor $middle_west [expr { $sensor_east + $step }] $middle_channel]
set middle_east [tree_stage reset_tree_middle_east $middle_sensor $east_x $middle_channel]
set bottom_east [tree_stage reset_tree_bottom_east $middle_east $east_x $bottom_channel]

# each gate on the east stage nearest its height
set east_stages [list $top_east $top_channel $middle_east $middle_channel $bottom_east $bottom_channel]
foreach iterm $gate_inputs {
  set gate_y [lindex [box_center [[$iterm getInst] getBBox]] 1]
  set nearest ""
  foreach { net y } $east_stages {
    if { $nearest == "" || abs($y - $gate_y) < $nearest_distance } {
      set nearest $net
      set nearest_distance [expr { abs($y - $gate_y) }]
    }
  }
  $iterm connect $nearest
}
foreach { inst dont_touch } $kept {
  $inst setDoNotTouch $dont_touch
}
set tree_nets [list $rst_net $root $strip_node $top_west $top_east $middle_west $middle_sensor $middle_east $bottom_east]
foreach net $tree_nets {
  $net setDoNotTouch 1
}
utl::info FLW 916 "Built the rst_n tree of [expr { [llength $tree_nets] - 1 }] stages to [llength $gate_inputs] reset gates."
