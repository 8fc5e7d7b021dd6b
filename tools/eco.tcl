# ECO on the routed layout
# The repairs before routing time estimated wires. Once routed, the extracted wires can leave a few ends
# short. Those are mended here with few cells: the unchanged cells stay locked, and only the nets whose
# cells were added, resized or moved are routed again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
  return [list [worst_slack -max] [worst_slack -min]]
}

proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" } {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return $pins
}

set eco_block [ord::get_db_block]
lassign [eco_extract] eco_setup eco_hold
puts "eco: extracted worst setup slack $eco_setup, worst hold slack $eco_hold"
if { $eco_setup < $::env(ECO_SETUP_MARGIN) || $eco_hold < 0 } {
  set before [eco_cells $eco_block]
  set before_pins [eco_pins $eco_block]
  global_route -start_incremental
  if { $eco_setup < $::env(ECO_SETUP_MARGIN) } {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -few_cells -skip_cell_moves
  }
  if { $eco_hold < 0 } {
    repair_timing -hold -hold_margin 0
  }
  # only new and changed cells move when placed again
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName] \
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [$eco_block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
    if { [dict exists $before $name] && [dict get $before $name] == [list [[$inst getMaster] getName] \
           [$inst getLocation] [$inst getOrient]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend touched $net
      }
    }
  }
  # nets that gained or lost a pin, as where a buffer was taken out
  dict for {name pins} [eco_pins $eco_block] {
    if { ![dict exists $before_pins $name] || [dict get $before_pins $name] != $pins } {
      lappend touched [$eco_block findNet $name]
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  lassign [eco_extract] eco_setup eco_hold
  puts "eco: after the repair, worst setup slack $eco_setup, worst hold slack $eco_hold"
}
