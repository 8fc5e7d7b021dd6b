set level $::env(LEVEL)
set partition [expr { $level != "rxe_top" }]
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set settings [dict create {*}$::env(SETTINGS)]
set failures 0

# targets of the specification
set utilization_target 58.0
set utilization_tolerance 2.0
set channel_limit 10.0
set sensor_share {0.6 0.5}
set sensor_tolerance 0.05
set ring_width 5.0
set chain_count 8
set partition_top_layer M6
set top_signal_layer M7
set top_power_layers {M8 M9}
set beside_tolerance 1.0

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# A routed layout is not held to the placement's utilization, which the repairs and the hold
# buffers raise. Its figure is still printed, and the placed layout is judged on it.
proc report { name passed detail } {
  global failures
  if { [info exists ::env(FLOORPLAN_REPORT_ONLY)] && $name in $::env(FLOORPLAN_REPORT_ONLY) } {
    puts "SKIP $name: $detail (judged on the placed layout)"
  } elseif { $passed } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc is_macro { inst } {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc macros_of { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_macro $inst] && [string match $pattern [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc box_overlap { a b } {
  return [expr { [lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] \
    && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3] }]
}

proc box_of { object } {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_box { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge { bterm } {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_box $bterm] x1 y1 x2 y2
  set distances [list west [expr { $x1 - [$die xMin] }] east [expr { [$die xMax] - $x2 }] \
    south [expr { $y1 - [$die yMin] }] north [expr { [$die yMax] - $y2 }]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

proc sensor_ring { } {
  global ring_width
  set sensor [lindex [macros_of rxe_sensor] 0]
  lassign [box_of $sensor] x1 y1 x2 y2
  set margin [expr { round($ring_width * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  return [list [expr { $x1 - $margin }] [expr { $y1 - $margin }] [expr { $x2 + $margin }] \
    [expr { $y2 + $margin }]]
}

# deliberate faults, one for each check, to show that the check can fail
if { [info exists ::env(SPOIL)] } {
  switch $::env(SPOIL) {
    utilization {
      set wider [odb::Rect]
      $wider init [$die xMin] [$die yMin] [expr { [$die xMax] * 13 / 10 }] [$die yMax]
      $block setDieArea $wider
      set die [$block getDieArea]
    }
    channels {
      set slice [lindex [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } \
        [macros_of rxe_slice]] 1]
      lassign [$slice getLocation] x y
      $slice setPlacementStatus PLACED
      $slice setLocation $x [expr { $y - round(8 * $dbu) }]
    }
    sensor {
      set sensor [lindex [macros_of rxe_sensor] 0]
      lassign [$sensor getLocation] x y
      $sensor setPlacementStatus PLACED
      $sensor setLocation [expr { $x + round(10 * $dbu) }] $y
    }
    ring {
      lassign [sensor_ring] x1 y1 x2 y2
      foreach inst [$block getInsts] {
        if { ![is_macro $inst] } {
          $inst setPlacementStatus PLACED
          $inst setLocation [expr { $x1 + round(1 * $dbu) }] [expr { $y1 + round(1 * $dbu) }]
          break
        }
      }
    }
    pins {
      foreach bterm [$block getBTerms] {
        if { [$bterm getSigType] == "SIGNAL" && [llength [$bterm getBPins]] } {
          set bpin [lindex [$bterm getBPins] 0]
          set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
          odb::dbBPin_destroy $bpin
          set bpin [odb::dbBPin_create $bterm]
          set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
          odb::dbBox_create $bpin $layer [expr { $x - 50 }] [expr { [$die yMax] - 100 }] \
            [expr { $x + 50 }] [$die yMax]
          $bpin setPlacementStatus PLACED
          break
        }
      }
    }
    orientation {
      set macro [lindex [macros_of *] 0]
      $macro setPlacementStatus PLACED
      $macro setOrient R90
    }
    chains {
      set flops [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } \
        [lmap inst [$block getInsts] { if { ![string match SDFH* [[$inst getMaster] getName]] } continue; set inst }]]
      [[lindex $flops [expr { [llength $flops] / 2 }]] findITerm SI] disconnect
    }
    layers {
      dict set settings MAX_ROUTING_LAYER M9
    }
    buffers {
      foreach inst [$block getInsts] {
        if { [string match port_buffer_* [$inst getName]] } {
          lassign [$inst getLocation] x y
          $inst setPlacementStatus PLACED
          $inst setLocation $x [expr { $y + round(20 * $dbu) }]
          break
        }
      }
    }
    ring_wire {
      # an M2 segment in the ring is added to the routes that the ring check reads
    }
    default {
      error "no fault is defined for $::env(SPOIL)"
    }
  }
}

# utilization: cells and macros over the partition's area
if { $partition } {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
      continue
    }
    set area [expr { $area + [$master getWidth] * double([$master getHeight]) }]
  }
  set utilization [expr { 100.0 * $area / ([$die dx] * double([$die dy])) }]
  report utilization [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
    [format "%.1f%% of %.2f x %.2f um, target %.0f%% within %.0f points" $utilization [um [$die dx]] \
      [um [$die dy]] $utilization_target $utilization_tolerance]
}

# channels: gaps between partitions that face each other with no macro between them
if { !$partition } {
  set partitions [concat [macros_of rxe_parser] [macros_of rxe_slice]]
  set others [lmap inst [macros_of *] { if { $inst in $partitions } continue; set inst }]
  set widest 0.0
  set failed {}
  foreach a $partitions {
    foreach b $partitions {
      if { [string compare [$a getName] [$b getName]] >= 0 } {
        continue
      }
      lassign [box_of $a] ax1 ay1 ax2 ay2
      lassign [box_of $b] bx1 by1 bx2 by2
      if { $ax1 < $bx2 && $bx1 < $ax2 } {
        set gap [expr { max($by1 - $ay2, $ay1 - $by2) }]
        set between [list [expr { max($ax1, $bx1) }] [expr { min($ay2, $by2) }] \
          [expr { min($ax2, $bx2) }] [expr { max($ay1, $by1) }]]
      } elseif { $ay1 < $by2 && $by1 < $ay2 } {
        set gap [expr { max($bx1 - $ax2, $ax1 - $bx2) }]
        set between [list [expr { min($ax2, $bx2) }] [expr { max($ay1, $by1) }] \
          [expr { max($ax1, $bx1) }] [expr { min($ay2, $by2) }]]
      } else {
        continue
      }
      set blocked 0
      foreach other $others {
        if { [box_overlap [box_of $other] $between] } {
          set blocked 1
        }
      }
      if { $blocked } {
        continue
      }
      set widest [expr { max($widest, [um $gap]) }]
      if { [um $gap] > $channel_limit || $gap < 0 } {
        lappend failed "[$a getName]-[$b getName] [format %.2f [um $gap]] um"
      }
    }
  }
  report channels [expr { [llength $failed] == 0 }] \
    [expr { [llength $failed] ? [join $failed ", "] : [format "widest %.2f um, limit %.0f um" $widest $channel_limit] }]
}

# sensor: centre at its share of the die, unrotated, with the keep-out ring
if { !$partition } {
  set sensor [lindex [macros_of rxe_sensor] 0]
  lassign [box_of $sensor] x1 y1 x2 y2
  set x_share [expr { ($x1 + $x2) / 2.0 / [$die dx] }]
  set y_share [expr { ($y1 + $y2) / 2.0 / [$die dy] }]
  set x_error [um [expr { abs($x_share - [lindex $sensor_share 0]) * [$die dx] }]]
  set y_error [um [expr { abs($y_share - [lindex $sensor_share 1]) * [$die dy] }]]
  report sensor [expr { $x_error <= $sensor_tolerance && $y_error <= $sensor_tolerance \
    && [$sensor getOrient] == "R0" }] \
    [format "centre at %.4f W, %.4f H, %s" $x_share $y_share [$sensor getOrient]]

  set ring [sensor_ring]
  set faults {}
  set covered 0
  foreach blockage [$block getBlockages] {
    if { [box_of $blockage] == $ring && ![$blockage isSoft] } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend faults "no placement blockage over the ring"
  }
  foreach layer {M1 M2 M3 M4} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      if { [[$obstruction getBBox] getTechLayer] != "NULL" \
        && [[[$obstruction getBBox] getTechLayer] getName] == $layer \
        && [box_of $obstruction] == $ring } {
        set covered 1
      }
    }
    if { !$covered } {
      lappend faults "no $layer routing blockage over the ring"
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if { ![is_macro $inst] && [box_overlap [box_of $inst] $ring] } {
      incr cells
    }
  }
  if { $cells } {
    lappend faults "$cells cells in the ring"
  }
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 4 \
          && [box_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $ring] } {
          incr shapes
        }
      }
    }
  }
  # signal wiring from the DEF's NETS section: each segment between two points of a route on M1 to M4
  # that reaches into the ring counts
  lassign $ring ring_x1 ring_y1 ring_x2 ring_y2
  set routes [list $::env(DEF)]
  if { [info exists ::env(SPOIL)] && $::env(SPOIL) == "ring_wire" } {
    set spoiled [file join [file dirname $::env(DEF)] ring_wire_spoil.def]
    set channel [open $spoiled w]
    puts $channel "NETS 1 ;\n- spoiled_net + ROUTED M2 ( [expr { $ring_x1 + 100 }] [expr { $ring_y1 + 100 }] )\
      ( [expr { $ring_x1 + 2000 }] * ) ;\nEND NETS"
    close $channel
    lappend routes $spoiled
  }
  incr shapes [exec awk -v x1=$ring_x1 -v y1=$ring_y1 -v x2=$ring_x2 -v y2=$ring_y2 {
    /^NETS / { inside = 1; next }
    /^END NETS/ { inside = 0 }
    inside {
      for (field = 1; field <= NF; field++) {
        if ($field == "ROUTED" || $field == "NEW") {
          layer = $(field + 1)
          have = 0
        } else if ($field == "RECT" && $(field + 1) == "(") {
          if (layer ~ /^M[1-4]$/ && px + $(field + 2) < x2 && x1 < px + $(field + 4) \
            && py + $(field + 3) < y2 && y1 < py + $(field + 5)) { hits++ }
          field += 6
        } else if ($field == "(") {
          x = $(field + 1)
          y = $(field + 2)
          if (x == "*") { x = px }
          if (y == "*") { y = py }
          if (layer ~ /^M[1-4]$/) {
            low_x = have && px < x ? px : x
            high_x = have && px > x ? px : x
            low_y = have && py < y ? py : y
            high_y = have && py > y ? py : y
            if (low_x < x2 && x1 < high_x + 1 && low_y < y2 && y1 < high_y + 1) { hits++ }
          }
          px = x
          py = y
          have = 1
        }
      }
    }
    END { print hits + 0 }
  } {*}$routes]
  if { $shapes } {
    lappend faults "$shapes M1 to M4 shapes in the ring"
  }
  report ring [expr { [llength $faults] == 0 }] \
    [expr { [llength $faults] ? [join $faults ", "] : "$ring_width um ring free of cells and of M1 to M4" }]
}

# pin sides, in the order of first match
set half [expr { ([$die yMin] + [$die yMax]) / 2 }]
switch $level {
  rxe_slice {
    set sides { axi_* east {} clk east {} * west {} }
  }
  rxe_parser {
    set sides { rx0_* west north rx1_* west south pd0_* east north pd1_* east south * east {} }
  }
  rxe_top {
    set sides { rx0_* west north rx1_* west south axi* east {} clk east {} * north {} }
  }
}
set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" && [$bterm getSigType] != "CLOCK" } {
    continue
  }
  set name [$bterm getName]
  if { [llength [$bterm getBPins]] == 0 } {
    lappend wrong "$name unplaced"
    continue
  }
  incr placed
  foreach {pattern side zone} $sides {
    if { [string match $pattern $name] } {
      break
    }
  }
  lassign [pin_box $bterm] x1 y1 x2 y2
  set y [expr { ($y1 + $y2) / 2 }]
  if { [pin_edge $bterm] != $side || ($zone == "north" && $y < $half) || ($zone == "south" && $y > $half) } {
    lappend wrong "$name on [pin_edge $bterm]"
  }
}

# the repairs also take the kit's clock inverters (CKINVDC) for data
proc is_repeater { inst } {
  set master [$inst getMaster]
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# At the top, a port that meets a partition pin does so through a buffer of its own, and port pin,
# buffer and partition pin sit beside each other, the buffer between the two pins. A gated output's
# reset gate stands beside them too, between the buffer and the partition pin.
proc partition_pin_of { net } {
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] in {rxe_parser rxe_slice} } {
      return $iterm
    }
  }
  return ""
}

set far 0
set buffered 0
set buffer_faults {}
if { !$partition } {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [$bterm getBPins]] == 0 || [pin_edge $bterm] ni {west east} } {
      continue
    }
    set name [$bterm getName]
    lassign [pin_box $bterm] x1 y1 x2 y2
    set pin_x [expr { ($x1 + $x2) / 2 }]
    set pin_y [expr { ($y1 + $y2) / 2 }]
    set fault ""
    if { [llength [$net getITerms]] == 1 && [partition_pin_of $net] != "" } {
      set fault "$name meets a partition pin with no buffer"
    } else {
      set iterms [$net getITerms]
      set buffer [expr { [llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "" }]
      if { $buffer == "" || ![string match BUF* [[$buffer getMaster] getName]] } {
        continue
      }
      set inner ""
      foreach iterm [$buffer getITerms] {
        if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
          if { [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
            set inner [$iterm getNet]
          }
        }
      }
      set partition_pin [expr { $inner == "" ? "" : [partition_pin_of $inner] }]

      # a gated output: buffer, then the reset gate that a partition pin feeds
      set gate ""
      if { $partition_pin == "" && $inner != "" && [llength [$inner getITerms]] == 2 } {
        foreach iterm [$inner getITerms] {
          if { [$iterm getInst] != $buffer && [$iterm isOutputSignal] && ![is_repeater [$iterm getInst]] } {
            set gate [$iterm getInst]
          }
        }
        if { $gate != "" } {
          foreach input [$gate getITerms] {
            if { [$input isInputSignal] && [$input getNet] != "NULL" && [partition_pin_of [$input getNet]] != "" } {
              set partition_pin [partition_pin_of [$input getNet]]
            }
          }
        }
      }
      if { $partition_pin == "" } {
        continue
      }
      incr buffered
      set box [$partition_pin getBBox]
      set cell [$buffer getBBox]
      set partition_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set buffer_y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      set buffer_x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set partition_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set gate_x $buffer_x
      set gate_y $buffer_y
      if { $gate != "" } {
        set gate_box [$gate getBBox]
        set gate_x [expr { ([$gate_box xMin] + [$gate_box xMax]) / 2 }]
        set gate_y [expr { ([$gate_box yMin] + [$gate_box yMax]) / 2 }]
      }
      if { [um [expr { abs($partition_y - $pin_y) }]] > $beside_tolerance \
        || [um [expr { abs($buffer_y - $pin_y) }]] > $beside_tolerance \
        || [um [expr { abs($gate_y - $pin_y) }]] > $beside_tolerance } {
        set fault "$name, [$buffer getName] and [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName] not beside each other"
      } elseif { ($buffer_x - $pin_x) * ($partition_x - $buffer_x) < 0 } {
        set fault "[$buffer getName] not between $name and its partition pin"
      } elseif { ($gate_x - $buffer_x) * ($partition_x - $gate_x) < 0 } {
        set fault "[$gate getName] not between [$buffer getName] and its partition pin"
      }
    }
    if { $fault != "" } {
      incr far
      if { $far <= 5 } {
        lappend buffer_faults $fault
      }
    }
  }
}
report pins [expr { [llength $wrong] == 0 }] \
  [expr { [llength $wrong] ? [join [lrange $wrong 0 9] ", "] : "$placed pins on their sides" }]
if { !$partition } {
  report buffers [expr { $far == 0 && $buffered > 0 }] \
    [expr { $far ? "$far ports: [join $buffer_faults ", "]" : "$buffered port buffers beside their pins" }]
}

# macro orientation: no quarter turns
set turned {}
set macro_count 0
foreach inst [macros_of *] {
  incr macro_count
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
report orientation [expr { [llength $turned] == 0 }] \
  [expr { [llength $turned] ? [join $turned ", "] : "$macro_count macros, none turned by 90 degrees" }]

# scan chains: scan_in[i] to scan_out[i] through SI and QN, buffers and inverters allowed between
proc next_on_chain { net } {
  set seen {}
  set todo [list $net]
  set found {}
  while { [llength $todo] } {
    set todo [lassign $todo current]
    if { $current in $seen } {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] == "SI" } {
        lappend found [list flop $inst]
      } elseif { [$iterm isInputSignal] && [is_repeater $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops [lmap inst [$block getInsts] { if { ![string match SDFH* [[$inst getMaster] getName]] } continue; set inst }]
set on_chain [dict create]
set chain_faults {}
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set start [$block findBTerm "scan_in\[$chain\]"]
  if { $start == "NULL" || [$start getNet] == "NULL" } {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$start getNet]
  set length 0
  set last {}
  while { 1 } {
    set next [next_on_chain $net]
    set flop_steps [lsearch -all -inline -index 0 $next flop]
    set port_steps [lsearch -all -inline -index 0 $next port]
    if { [llength $flop_steps] > 1 } {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    if { [llength $flop_steps] == 1 } {
      set flop [lindex $flop_steps 0 1]
      if { [dict exists $on_chain [$flop getName]] } {
        lappend chain_faults "chain $chain meets [$flop getName] twice"
        break
      }
      dict set on_chain [$flop getName] $chain
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if { $net == "NULL" } {
        lappend chain_faults "chain $chain stops at [$flop getName]"
        break
      }
      continue
    }
    if { [lsearch -exact -index 1 $port_steps "scan_out\[$chain\]"] >= 0 } {
      break
    }
    lappend chain_faults "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
    break
  }
  if { $last != {} && [string match *first_stage* [$last getName]] } {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set missing [expr { [llength $flops] - [dict size $on_chain] }]
if { $missing } {
  lappend chain_faults "$missing scan flops on no chain"
}
report chains [expr { [llength $chain_faults] == 0 }] \
  [expr { [llength $chain_faults] ? [join [lrange $chain_faults 0 5] ", "] \
    : "$chain_count chains of [join $lengths /] flops" }]

# routing layers: settings of the flow, supply pins, and any wiring already present
set layer_faults {}
set top_layer [expr { $partition ? $partition_top_layer : $top_signal_layer }]
if { [dict get $settings MAX_ROUTING_LAYER] != $top_layer } {
  lappend layer_faults "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not $top_layer"
}
# signal wiring is read from the DEF's NETS section, where each routed segment names its layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set wire_layers [exec awk {
  /^NETS / { inside = 1 }
  /^END NETS/ { inside = 0 }
  inside {
    for (field = 2; field <= NF; field++) {
      if ($(field - 1) == "ROUTED" || $(field - 1) == "NEW") { used[$field]++ }
    }
  }
  END { for (name in used) { print name, used[name] } }
} $::env(DEF)]
foreach {name count} $wire_layers {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" } {
    lappend layer_faults "wiring on unknown layer $name"
  } elseif { [$layer getRoutingLevel] > $top_level } {
    lappend layer_faults "$count signal segments on $name"
  }
}
if { $partition } {
  foreach name {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $name]
    if { $bterm != "NULL" } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    if { [lsort -unique $layers] != $partition_top_layer } {
      lappend layer_faults "$name pins on [expr { [llength $layers] ? [lsort -unique $layers] : "none" }]"
    }
  }
} else {
  foreach name {VDD VSS VDDQ VSSQ} {
    set net [$block findNet $name]
    set layers {}
    if { $net != "NULL" } {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box getTechLayer] != "NULL" } {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
    }
    foreach layer $top_power_layers {
      if { $layer ni $layers } {
        lappend layer_faults "$name has no $layer straps"
      }
    }
  }
}
report layers [expr { [llength $layer_faults] == 0 }] \
  [expr { [llength $layer_faults] ? [join [lrange $layer_faults 0 5] ", "] \
    : "signals up to $top_layer[expr { $partition ? ", supply pins on $partition_top_layer" : ", supply on [join $top_power_layers { and }]" }]" }]

if { $failures } {
  puts "check_floorplan $level: $failures checks failed"
  exit 1
}
puts "check_floorplan $level: all checks passed"
