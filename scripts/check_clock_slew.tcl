foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# The limit is the SDC's clock-path transition, caught as the SDC sets it.
set ::clock_path_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  if { "-clock_path" in $args } {
    foreach word $args {
      if { [string is double -strict $word] } {
        set ::clock_path_limit $word
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Every pin of the tree is held to the SDC's limit at every corner, and register clock pins also to
# sign-off's own limit at the typical corner. CHECK_LIMIT replaces both.
set limit $::clock_path_limit
set sink_limit ""
if { $::env(CHECK_CORNER) == "TT" } {
  set sink_limit $::env(CHECK_TYPICAL_LIMIT)
}
if { [info exists ::env(CHECK_LIMIT)] && $::env(CHECK_LIMIT) != "" } {
  set limit $::env(CHECK_LIMIT)
  set sink_limit ""
}

# pins of the tree, from each clock source through buffers, inverters and gates to the sinks
set seen {}
set pins {}
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    lappend front [get_nets [[$bterm getNet] getName]]
  }
}
while { [llength $front] } {
  set next {}
  foreach net $front {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      set sink [get_property $pin is_register_clock]
      lappend pins [list $pin $sink]
      if { $sink } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [get_property [get_lib_cells -of_objects $cell] is_memory] } {
        continue
      }
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend pins [list $output 0]
        set output_net [get_nets -quiet -of_objects $output]
        if { [llength $output_net] } {
          lappend next $output_net
        }
      }
    }
  }
  set front $next
}

set report [open $::env(CHECK_REPORT) w]
set listing [open $::env(CHECK_REPORT).pins w]
set worst 0
set worst_pin ""
set worst_sink 0
set over 0
foreach entry $pins {
  lassign $entry pin sink
  set slew [get_property $pin slew_max]
  set name [get_full_name $pin]
  puts $listing "$name [format %.1f $slew] [expr { $sink ? "sink" : "tree" }]"
  if { $slew > $worst } {
    set worst $slew
    set worst_pin $name
  }
  if { $sink && $slew > $worst_sink } {
    set worst_sink $slew
  }
  if { $limit != "" && $slew > $limit } {
    incr over
    puts $report "over $name $slew"
  } elseif { $sink && $sink_limit != "" && $slew > $sink_limit } {
    incr over
    puts $report "over $name $slew (register clock pin at the typical corner)"
  }
}
close $listing
set sinks [llength [lsearch -all -index 1 $pins 1]]
puts $report "pins [llength $pins] sinks $sinks limit [expr { $limit == "" ? "none" : $limit }]\
  at sinks [expr { $sink_limit == "" ? "the same" : $sink_limit }] worst $worst at $worst_pin, at sinks $worst_sink"
if { $limit == "" } {
  puts $report "no clock-path transition limit in the constraints"
}
puts $report "result [expr { $over || !$sinks || $limit == "" ? "FAIL" : "PASS" }] $over over"
close $report
