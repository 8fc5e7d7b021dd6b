foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set constraints [file normalize [file dirname $sdc]]
namespace eval handoff {
  variable calls {}
  variable queries [dict create]
}

# object queries, kept as they were written
proc handoff::query { real name arguments } {
  set result [uplevel 1 [linsert $arguments 0 $real]]
  if { [llength $result] } {
    dict set handoff::queries $result [list $name {*}$arguments]
  }
  return $result
}

# Each constraint is kept with the line of the constraint file that made it.
proc handoff::record { real name arguments } {
  set site {}
  for { set level [info frame] } { $level > 0 } { incr level -1 } {
    set frame [info frame $level]
    if { [dict get $frame type] == "source" && [file dirname [file normalize [dict get $frame file]]] == $::constraints } {
      set site [list [dict get $frame file] [dict get $frame line]]
      break
    }
  }
  lappend handoff::calls [list $name $site $arguments]
  uplevel 1 [linsert $arguments 0 $real]
}

foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
  rename ::$name ::handoff::real_$name
  proc ::$name { args } "handoff::query ::handoff::real_$name $name \$args"
}
set recorded {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_drive
  set_input_transition set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path}
foreach name $recorded {
  rename ::$name ::handoff::real_$name
  proc ::$name { args } "handoff::record ::handoff::real_$name $name \$args"
}

# A constraint command that is not recorded would be lost from the hand-off SDC.
foreach file [glob -directory $constraints *.sdc] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match command} [regexp -all -inline -line {^\s*((?:set|create|group)_\w+)} $text] {
    if { $command ni $recorded } {
      error "handoff: $command in [file tail $file] is not recorded"
    }
  }
}

# the constraints as sign-off reads them
unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
source $sdc

# An object list is written as the query that found it, or else by its names.
proc handoff::objects { word } {
  if { [dict exists $handoff::queries $word] } {
    return "\[[dict get $handoff::queries $word]\]"
  }
  if { ![regexp {_p_(\w+)$} [lindex $word 0] -> type] } {
    return [list $word]
  }
  set names [lmap object $word { get_full_name $object }]
  switch $type {
    Port { return "\[get_ports [list $names]\]" }
    Pin { return "\[get_pins [list $names]\]" }
    Instance { return "\[get_cells [list $names]\]" }
    Net { return "\[get_nets [list $names]\]" }
    Clock { return "\[get_clocks [list $names]\]" }
    LibertyCell { return "\[get_lib_cells [list [lmap name $names { string cat */ $name }]]\]" }
  }
  error "handoff: no way to write a $type object in $word"
}

# clock arrival at the reference pins, in ps, early and late
set arrivals [dict create]
proc handoff::arrival { pin } {
  if { ![dict exists $::arrivals $pin] } {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      error "handoff: no clock arrival at [get_full_name $pin]"
    }
    dict set ::arrivals $pin [list $early $late]
  }
  return [dict get $::arrivals $pin]
}

# The delay of a port that counts from a reference pin becomes a number from the clock's edge. The timer
# takes the reference pin's late arrival for a maximum delay and its early arrival for a minimum one, and
# an output's delay counts back from that arrival. Each output port keeps the arrival taken from it.
set folded [dict create]
set referenced {}
proc handoff::port_delay { name arguments } {
  set reference [lsearch -exact $arguments -reference_pin]
  if { $reference < 0 } {
    if { $name == "set_output_delay" && "-add_delay" ni $arguments } {
      foreach port [lindex $arguments end] {
        foreach side {-max -min} {
          if { [dict exists $::folded $port $side] && ($side in $arguments || ({-max} ni $arguments && {-min} ni $arguments)) } {
            dict unset ::folded $port $side
          }
        }
      }
    }
    return [list $arguments]
  }
  set pin [lindex $arguments $reference+1]
  set arguments [lreplace $arguments $reference $reference+1]
  lassign [handoff::arrival $pin] early late
  set sides {}
  foreach side {-max -min} {
    if { $side in $arguments } {
      lappend sides $side
    }
  }
  if { ![llength $sides] } {
    set sides {-max -min}
  }
  set at [lsearch -regexp $arguments {^-?[0-9.]+(e-?[0-9]+)?$}]
  set delay [lindex $arguments $at]
  set written {}
  foreach side $sides {
    set shift [expr { $side == "-max" ? $late : $early }]
    if { $name == "set_output_delay" } {
      foreach port [lindex $arguments end] {
        if { "-add_delay" in $arguments && [dict exists $::folded $port $side] && [dict get $::folded $port $side] != $shift } {
          error "handoff: output delays of [get_full_name $port] count from two arrivals"
        }
        dict set ::folded $port $side $shift
      }
      lappend ::referenced [lindex $arguments end]
      set shift [expr { -$shift }]
    }
    set value [format %.3f [expr { $delay + $shift }]]
    set words [lsearch -all -inline -not -exact [lreplace $arguments $at $at $value] -max]
    set words [lsearch -all -inline -not -exact $words -min]
    lappend written [linsert $words 0 $side]
  }
  return $written
}

# The timer holds a path delay that ends at an output port against the output delay's own number and
# leaves out the reference pin's arrival. The bound to each port whose output delay lost that arrival
# loses it as well, in a path delay of its own that outranks the original.
proc handoff::path_delay { name arguments } {
  set side [expr { $name == "set_max_delay" ? "-max" : "-min" }]
  set at [lsearch -regexp $arguments {^-?[0-9.]+(e-?[0-9]+)?$}]
  set delay [lindex $arguments $at]
  set to [lsearch -regexp $arguments {^-(rise_|fall_)?to$}]
  set ends [dict keys $::folded]
  if { $to >= 0 } {
    set ends {}
    foreach object [lindex $arguments $to+1] {
      if { [string match *_p_Clock $object] } {
        error "handoff: $name to a clock also ends at output ports, which the hand-off cannot bound"
      }
      if { [dict exists $::folded $object] } {
        lappend ends $object
      }
    }
  }
  set groups [dict create]
  foreach port $ends {
    if { [dict exists $::folded $port $side] } {
      dict lappend groups [dict get $::folded $port $side] $port
    }
  }
  set written {}
  dict for {arrival ports} $groups {
    set words [lreplace $arguments $at $at [format %.3f [expr { $delay - $arrival }]]]
    if { $to >= 0 } {
      set words [lreplace $words $to+1 $to+1 $ports]
    } else {
      lappend words -to [handoff::port_query $ports]
    }
    lappend written $words
  }
  return $written
}

# Ports that the output delays' own queries cover exactly are written as one query of their patterns.
proc handoff::port_query { ports } {
  set members [dict create]
  foreach port $ports {
    dict set members $port 1
  }
  set patterns {}
  set found [dict create]
  foreach word $::referenced {
    set inside [lsort -unique [lmap port $word { dict exists $members $port }]]
    if { $inside == 0 } {
      continue
    }
    if { $inside != 1 || ![dict exists $handoff::queries $word] } {
      return $ports
    }
    set query [dict get $handoff::queries $word]
    if { [llength $query] != 2 || [lindex $query 0] != "get_ports" } {
      return $ports
    }
    foreach pattern [lindex $query 1] {
      if { $pattern ni $patterns } {
        lappend patterns $pattern
      }
    }
    foreach port $word {
      dict set found $port 1
    }
  }
  if { [dict size $found] != [dict size $members] } {
    return $ports
  }
  set found [dict keys $found]
  dict set handoff::queries $found [list get_ports $patterns]
  return $found
}

# comment block above a line of a constraint file
array set lines {}
proc handoff::comment { site } {
  if { ![llength $site] } {
    return {}
  }
  lassign $site file line
  if { ![info exists ::lines($file)] } {
    set handle [open $file]
    set ::lines($file) [split [read $handle] "\n"]
    close $handle
  }
  set text $::lines($file)
  set at [expr { $line - 2 }]
  while { $at >= 0 && ![string match "#*" [string trim [lindex $text $at]]] } {
    incr at -1
  }
  set block {}
  while { $at >= 0 && [string match "#*" [string trim [lindex $text $at]]] } {
    set block [linsert $block 0 [string trim [lindex $text $at]]]
    incr at -1
  }
  return $block
}

# port delays first, since a path delay to an output port depends on them
set delays {}
foreach call $handoff::calls {
  lassign $call name site arguments
  set forms [list $arguments]
  if { $name in {set_input_delay set_output_delay} } {
    set forms [handoff::port_delay $name $arguments]
  }
  lappend delays $forms
}

set written {}
set last {}
set bounds 0
foreach call $handoff::calls forms $delays {
  lassign $call name site arguments
  set block [handoff::comment $site]
  if { $block != $last } {
    lappend written {} {*}$block
    set last $block
  }
  if { $name in {set_max_delay set_min_delay} } {
    set ends [handoff::path_delay $name $arguments]
    lappend forms {*}$ends
    incr bounds [llength $ends]
  }
  foreach form $forms {
    set words [lmap word $form { handoff::objects $word }]
    lappend written [join [concat $name $words]]
    if { $name == "create_clock" } {
      lappend written "set_propagated_clock \[get_clocks [list [lindex $form [expr { [lsearch -exact $form -name] + 1 }]]]\]"
    }
  }
}

# reference pins and their arrivals
set notes {}
dict for {pin times} $arrivals {
  lassign $times early late
  lappend notes "# [get_full_name $pin]: [format %.3f $early] ps early, [format %.3f $late] ps late"
}
if { ![llength $notes] } {
  error "handoff: no port delay counted from a reference pin in $sdc"
}

set handle [open $::env(HANDOFF_OUT) w]
puts $handle "# [file tail $sdc] of $::env(HANDOFF_TOP) at $corner, on the final layout, in ps and fF"
puts $handle "# The constraints counted port delays from the clock's arrival at the register nearest the mean"
puts $handle "# arrival of the layout's registers. Here that arrival at $corner is added to each input delay and"
puts $handle "# taken from each output delay:"
puts $handle [join $notes "\n"]
if { $bounds } {
  puts $handle "# A path delay that ends at an output port is held against the output delay alone, so each such"
  puts $handle "# bound is written once more for those ports, less the same arrival."
}
puts $handle [join $written "\n"]
close $handle

# the project's own figures, against which the read-back is held
set handle [open $::env(HANDOFF_FIGURES) w]
puts $handle "setup_wns [format %.3f [worst_slack -max]]"
puts $handle "hold_wns [format %.3f [worst_slack -min]]"
puts $handle "setup_tns [format %.3f [total_negative_slack -max]]"
puts $handle "hold_tns [format %.3f [total_negative_slack -min]]"
close $handle
