# spread pins evenly along one die edge, between two positions in um, on the layer's tracks
proc place_edge_pins { edge from to layer names } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr { [$tech_layer getWidth] / double($dbu) }]
  set grid [$block findTrackGrid $tech_layer]
  if { $edge in {west east} } {
    lassign [$grid getGridPatternY 0] origin count pitch
    set fixed [expr { $edge == "west" ? [$die xMin] : [$die xMax] }]
    set size [list 0.3 $width]
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    set fixed [expr { $edge == "south" ? [$die yMin] : [$die yMax] }]
    set size [list $width 0.3]
  }
  set pin_count [llength $names]
  if { $pin_count == 0 } {
    return
  }
  set step [expr { $pin_count > 1 ? ($to - $from) / double($pin_count - 1) : 0.0 }]
  if { $pin_count > 1 && abs($step) * $dbu < 2 * $pitch } {
    utl::error FLW 910 "[llength $names] pins do not fit on $edge between $from and $to um."
  }
  set index 0
  foreach name $names {
    set along [expr { round(($from + $index * $step) * $dbu) }]
    set along [expr { $origin + round(($along - $origin) / double($pitch)) * $pitch }]
    if { $edge in {west east} } {
      set location [list [expr { $fixed / double($dbu) }] [expr { $along / double($dbu) }]]
    } else {
      set location [list [expr { $along / double($dbu) }] [expr { $fixed / double($dbu) }]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# the bits of a bus from its lowest index up
proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# port names matching a pattern, in the netlist's order of bits
proc port_names { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}
