# ECO on the routed layout
# The repairs before routing time estimated wires. Once routed, the extracted wires can leave a few ends
# short. Those are mended here with few cells: the unchanged cells stay locked, and only the nets whose
# cells were added, resized or moved are routed again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The ports' budgets count from the register nearest the mean clock arrival, which the constraints pick
# when read. Read before the extraction, they kept the pick of the global route's estimate, whose arrival
# stood 11 ps before the extracted mean: the command inputs read +11.7 ps where sign-off read -0.44 ps.
# So the constraints are read again on the extracted wires.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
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

# Hold buffers that the repairs before routing put on paths that now miss setup, where the routed
# layout leaves their hold far above zero (one gearbox path carried 28 ps of them with 74 ps of
# hold slack and missed setup by 5 ps; a command input carried seven with 49 ps of hold slack).
# Each is taken out while the hold slack at its output, less its own delay at the fast corner
# and that of each one already taken from that path, each with 3 ps for the wire, stays above
# the margin.
proc eco_min_delay { name } {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  set delay 0.0
  foreach edge { rise fall } {
    set delay [expr { max($delay, [get_property $out arrival_min_$edge] - [get_property $in arrival_min_$edge]) }]
  }
  return [expr { $delay + 3.0 }]
}

proc eco_spare_hold_buffers { setup_margin hold_margin } {
  set delays [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $setup_margin] {
    set taken 0.0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      if { [catch { get_full_name [get_cells -of_objects $pin] } name] || ![string match hold* $name] } {
        continue
      }
      # one taken for an earlier path counts on this one too
      if { [dict exists $delays $name] } {
        set taken [expr { $taken + [dict get $delays $name] }]
        continue
      }
      set delay [eco_min_delay $name]
      if { [get_property $pin slack_min] - $taken - $delay > $hold_margin } {
        dict set delays $name $delay
        set taken [expr { $taken + $delay }]
      }
    }
  }
  return [dict keys $delays]
}

# The port buffers stay out of the repairs, and an output port's low-Vt buffer can take 30 ps of the
# port's time outside when the slice's pin drives it with a slow edge. Those on paths short of setup
# take the same buffer in SLVT, which has the same footprint and pins, so no wire changes.
proc eco_fast_port_buffers { setup_margin } {
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -slack_max $setup_margin] {
    foreach point [get_property $path points] {
      if { [catch { get_full_name [get_cells -of_objects [get_property $point pin]] } name] \
           || ![string match port_buffer_* $name] } {
        continue
      }
      set inst [[ord::get_db_block] findInst $name]
      set master [[$inst getMaster] getName]
      if { [string match *_ASAP7_75t_L $master] } {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
        $inst setDoNotTouch 1
        incr swapped
      }
    }
  }
  return $swapped
}

set eco_block [ord::get_db_block]
lassign [eco_extract] eco_setup eco_hold
puts "eco: extracted worst setup slack $eco_setup, worst hold slack $eco_hold"
if { $eco_setup < $::env(ECO_SETUP_MARGIN) } {
  puts "eco: [eco_fast_port_buffers $::env(ECO_SETUP_MARGIN)] port buffers swapped to SLVT"
  set eco_setup [worst_slack -max]
  puts "eco: worst setup slack $eco_setup"
}
puts "eco: extracted worst setup slack $eco_setup, worst hold slack $eco_hold"
if { $eco_setup < $::env(ECO_SETUP_MARGIN) || $eco_hold < $::env(ECO_HOLD_MARGIN) } {
  set before [eco_cells $eco_block]
  set before_pins [eco_pins $eco_block]
  global_route -start_incremental
  if { $eco_setup < $::env(ECO_SETUP_MARGIN) } {
    set spare [eco_spare_hold_buffers $::env(ECO_SETUP_MARGIN) 10.0]
    puts "eco: [llength $spare] hold buffers taken off paths short of setup"
    if { [llength $spare] > 0 } {
      remove_buffers {*}$spare
    }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -few_cells -skip_cell_moves
  }
  # Without -hold_missed_only the repair also pads ends that meet the margin: at the parser it put 2,107
  # buffers and 3,189 resized cells on its ports' paths for one end under the margin.
  if { $eco_hold < $::env(ECO_HOLD_MARGIN) } {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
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
