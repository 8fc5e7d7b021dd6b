set block [ord::get_db_block]

# scan chains regrouped by clock leaf, where the level asks for it
if { [info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER) } {
  source $::env(FLOW_COMMON)/scan_leaf_order.tcl
}

proc clocked { inst } {
  expr { [$inst findITerm CLK] != "NULL" }
}

proc input_iterms { inst } {
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend found $iterm
    }
  }
  return $found
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# the first clock gate above a clock pin, or nothing where the path runs free to the root
proc gate_above { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set inst [driver $net]
    if { $inst == "" } {
      return ""
    }
    if { [clocked $inst] } {
      return $inst
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return ""
}

proc place_beside { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  $inst setLocation [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }] \
    [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setPlacementStatus PLACED
}

proc clock_buffer { name master input_net } {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  return [list $inst $net]
}

# leaf nets of the register tree, outside clock gates
set leaves {}
foreach inst [$block getInsts] {
  if { ![clocked $inst] } {
    continue
  }
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if { $net == "NULL" || [dict exists $leaves [$net getName]] } {
    continue
  }
  set leaf_driver [driver $net]
  if { $leaf_driver == "" || [clocked $leaf_driver] || [gate_above $iterm] != "" } {
    continue
  }
  dict set leaves [$net getName] [list $net {*}[$leaf_driver getLocation]]
}

# SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net above the nearest
# leaf. It is then clocked with its registers, with a sharp edge and without loading their leaf.
set sram_index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr { abs($leaf_x - [$box xMin]) + abs($leaf_y - [$box yMin]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [driver $best]
  set parent [[lindex [input_iterms $leaf_driver] 0] getNet]
  lassign [clock_buffer clk_sram_$sram_index [$leaf_driver getMaster] $parent] buffer net
  place_beside $buffer [$box xMin] [$box yMin]
  $iterm connect $net
  puts "clock tree: $inst_name/$pin_name on its own buffer from [$parent getName]"
  incr sram_index
}

# output ports left on a register
# The scan stitch joins the last flop of each chain to its scan_out port after the ports were
# buffered, so those ports get their buffer here.
set port_master ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] == "OUTPUT" && $net != "NULL" } {
    set inst [driver $net]
    if { $inst != "" && [llength [input_iterms $inst]] == 1 && ![clocked $inst] } {
      set port_master [$inst getMaster]
      break
    }
  }
}
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $port_master == "" || [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set inst [driver $net]
  if { $inst == "" || ![clocked $inst] } {
    continue
  }
  set pin_net [odb::dbNet_create $block port_net_$port_index]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$port_index]
  $bterm disconnect
  $bterm connect $pin_net
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $pin_net
    }
  }
  set box [$bterm getBBox]
  place_beside $buffer [$box xMin] [$box yMin]
  incr port_index
}
puts "ports: $port_index outputs buffered"

# timing against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# partition clock pins
source $::env(FLOW_COMMON)/block_clocks.tcl
align_block_clocks placement

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

repair_timing_helper -setup_margin $::env(REPAIR_SETUP_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
