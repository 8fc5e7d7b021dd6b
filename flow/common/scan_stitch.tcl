set block [ord::get_db_block]
set chain_count 8

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc pin_center { block name } {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# chains run in bands beside the edge that holds the scan pins
set die [$block getDieArea]
lassign [pin_center $block "scan_in\[0\]"] pin_x pin_y
set edge_distance [dict create \
  west [expr { $pin_x - [$die xMin] }] east [expr { [$die xMax] - $pin_x }] \
  south [expr { $pin_y - [$die yMin] }] north [expr { [$die yMax] - $pin_y }]]
set pin_edge [lindex [lsort -stride 2 -index 1 -integer $edge_distance] 0]
set across_bands [expr { $pin_edge in {west east} }]

set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $across_bands } {
    set along $y
    set depth [expr { $pin_edge == "west" ? $x : -$x }]
  } else {
    set along $x
    set depth [expr { $pin_edge == "south" ? $y : -$y }]
  }
  lappend flops [list $inst $along $depth]
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]

# chain i takes the band nearest its own pins, so order the chains by pin position
set chain_order {}
for { set i 0 } { $i < $chain_count } { incr i } {
  lassign [pin_center $block "scan_in\[$i\]"] x y
  lappend chain_order [list $i [expr { $across_bands ? $y : $x }]]
}
set chain_order [lsort -integer -index 1 $chain_order]

set depth_values [lmap flop $flops { lindex $flop 2 }]
set depth_span [expr { max(1, [tcl::mathfunc::max {*}$depth_values] - [tcl::mathfunc::min {*}$depth_values]) }]

for { set band 0 } { $band < $chain_count } { incr band } {
  set chain [lindex $chain_order $band 0]
  set first [expr { $band * $flop_count / $chain_count }]
  set last [expr { ($band + 1) * $flop_count / $chain_count - 1 }]
  set members [lrange $flops $first $last]
  set count [llength $members]

  # an even number of lanes brings the chain back to the pin edge
  set band_span [expr { max(1, [lindex $members end 1] - [lindex $members 0 1]) }]
  set lane_width [expr { sqrt(2.0 * $band_span * $depth_span / max(1, $count)) }]
  set lanes [expr { 2 * max(1, int(round($band_span / $lane_width / 2.0))) }]

  set ordered {}
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set lane_members [lrange $members [expr { $lane * $count / $lanes }] \
      [expr { ($lane + 1) * $count / $lanes - 1 }]]
    if { $lane % 2 == 0 } {
      lappend ordered {*}[lsort -integer -index 2 $lane_members]
    } else {
      lappend ordered {*}[lsort -integer -decreasing -index 2 $lane_members]
    }
  }
  set ordered [lmap flop $ordered { lindex $flop 0 }]

  # a chain must not end on the first stage of a synchronizer
  if { [string match *first_stage* [[lindex $ordered end] getName]] && [llength $ordered] > 1 } {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # the scan output was tied low in the netlist
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 } {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] \
        && [llength [$old_net getITerms]] == 1 } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old_net getITerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  $scan_out connect $previous
  utl::info FLW 902 "Scan chain $chain: [llength $ordered] flops in $lanes lanes."
}
