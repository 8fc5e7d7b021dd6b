set role $::env(FLAT_ROLE)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# estimate of the top's wires from its placement
if { $role == "estimate" } {
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLAT_DEF)
  source $::env(FLAT_RC)
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF_OUT)
  if { ![file exists $::env(FLAT_SPEF_OUT)] } {
    error "flat timing: no estimate written to $::env(FLAT_SPEF_OUT)"
  }
  exit 0
}

set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set side [expr { $corner == "FF" ? "min" : "max" }]
set check [expr { $side == "min" ? "hold" : "setup" }]
set result [open $::env(FLAT_RESULT) w]
fconfigure $result -buffering line
set paths_file $::env(FLAT_PATHS)
close [open $paths_file w]

# netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# partition instances, which must link to their own netlists
set partitions $::env(FLAT_PARTITIONS)
set instances {}
if { [lsearch -exact $partitions $top] < 0 } {
  foreach cell [get_cells *] {
    set level [get_property $cell ref_name]
    if { [lsearch -exact $partitions $level] >= 0 } {
      if { ![get_property $cell is_hierarchical] } {
        error "flat timing: [get_full_name $cell] did not link to a netlist of $level"
      }
      lappend instances [get_full_name $cell] $level
    }
  }
  if { ![llength $instances] } {
    error "flat timing: $top holds no instance of $partitions"
  }
}

# Cells without Liberty are fill, decap and tap cells, which have no pins. One with pins is a box that
# the timer would pass over.
set unlinked [dict create]
foreach cell [get_cells -hierarchical *] {
  if { ![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL} } {
    dict lappend unlinked [get_property $cell ref_name] $cell
  }
}
dict for {reference cells} $unlinked {
  foreach cell $cells {
    if { [llength [get_pins -quiet -of_objects $cell]] } {
      error "flat timing: [get_full_name $cell] ($reference) has pins but no Liberty cell"
    }
  }
}

proc read_parasitics {} {
  foreach {path spef} $::env(FLAT_PARASITICS) {
    if { $path == "-" } {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}

read_parasitics

# constraints, read as after the clock tree
set sdc $::env(FLAT_SDC)
source [file join [file dirname $sdc] budgets.tcl]
set ::clock_tree_built 1
read_sdc $sdc

# A port load that the SDC sets after the parasitics is only timed right once they are read again. Every
# file is read again in the same order, because OpenSTA drops the partition's share of each boundary net
# when the top's file is read again alone.
read_parasitics

# annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set listed [dict create unannotated 0 partial 0]
set found [dict create]
set loaded 0
set constant 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
    set section unannotated
    dict set found $section $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set section partial
    dict set found $section $count
  } elseif { [string trim $line] == "" } {
    continue
  } elseif { $section == "" } {
    error "flat timing: unparsed annotation line '$line'"
  } else {
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    set port 0
    if { ![llength $driver] } {
      set driver [get_ports -quiet $name]
      set port 1
    }
    if { ![llength $driver] } {
      error "flat timing: unparsed annotation line '$line'"
    }
    dict incr listed $section
    if { $section == "partial" } {
      continue
    }
    # a port's net has the port's name
    if { $port } {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if { $net in {"" NULL} } {
      continue
    }
    set loads 0
    foreach other [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if { [get_full_name $other] != $name } {
        incr loads
      }
    }
    if { !$loads } {
      continue
    }
    # tie cells drive constants, which are not timed
    if { !$port && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]] } {
      incr constant
    } else {
      incr loaded
    }
  }
}
if { [dict size $found] != 2 || [dict get $found unannotated] != [dict get $listed unannotated]
     || [dict get $found partial] != [dict get $listed partial] } {
  error "flat timing: the annotation report gave counts $found and lists $listed"
}
set partial [dict get $found partial]
puts $result "annotation loaded $loaded constant $constant partial $partial limit $::env(FLAT_UNANNOTATED_LIMIT)"
if { $loaded + $partial > $::env(FLAT_UNANNOTATED_LIMIT) } {
  error "flat timing: $loaded loaded nets and $partial partly annotated drivers lack parasitics"
}

# clock port net
set clock_pins 0
set clock_net [get_nets -quiet clk]
foreach pin [get_pins -quiet -of_objects $clock_net] {
  if { [get_property $pin is_register_clock] } {
    incr clock_pins
  }
}
puts $result "clock_port registers $clock_pins"

# whole design
with_output_to_variable text [list report_wns -$side -digits 1]
if { ![regexp {wns\s+\S+\s+(\S+)} $text -> wns] } {
  error "flat timing: unparsed WNS '$text'"
}
with_output_to_variable text [list report_tns -$side -digits 1]
if { ![regexp {tns\s+\S+\s+(\S+)} $text -> tns] } {
  error "flat timing: unparsed TNS '$text'"
}
puts $result "design $check wns $wns tns $tns"
# the ends that miss, for the log
if { $wns < 0 } {
  report_checks -path_delay $side -group_path_count 20 -slack_max 0 -format end
  report_checks -path_delay $side -slack_max 0 -digits 1
}

proc tenth {value} {
  format %.1f [expr { round($value * 10) / 10.0 }]
}

# Path ends are read at once, because OpenSTA frees them at the next search.
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if { ![llength $worst] || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
                   [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc path_words {path} {
  if { ![llength $path] } {
    return "none - -"
  }
  lassign $path slack start end
  join [list [format %.1f $slack] $start $end]
}

proc boundary_pins {instance patterns} {
  if { $instance == "" } {
    return [get_ports -quiet $patterns]
  }
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $instance/$pattern]
  }
  return $pins
}

# boundary groups of each partition, with the scan chains as one more group
if { [llength $instances] } {
  set levels $instances
} else {
  set levels [list "" $top]
}
foreach {level group inside inputs outputs} [concat $partition_ports rxe_parser scan 0 scan_in* scan_out* \
                                                rxe_slice scan 0 scan_in* scan_out*] {
  dict lappend groups $level [list $group $inputs $outputs]
}
set group_order {}
foreach {instance level} $levels {
  set crossing($instance,in) {}
  set crossing($instance,out) {}
  foreach entry [dict get $groups $level] {
    lassign $entry group inputs outputs
    foreach direction {in out} patterns [list $inputs $outputs] {
      set pins [boundary_pins $instance $patterns]
      if { ![llength $pins] } {
        continue
      }
      lappend crossing($instance,$direction) {*}$pins
      if { $instance == "" } {
        set way [expr { $direction == "in" ? "-from" : "-to" }]
      } else {
        set way -through
      }
      set path [worst_path $way $pins -path_delay $side]
      set key $level,$group,$direction
      if { ![info exists worst_group($key)] } {
        lappend group_order $key
        set worst_group($key) [list $path $instance]
      } elseif { [llength $path] && (![llength [lindex $worst_group($key) 0]]
                                     || [lindex $path 0] < [lindex $worst_group($key) 0 0]) } {
        set worst_group($key) [list $path $instance]
      }
    }
  }
}
foreach key $group_order {
  lassign $worst_group($key) path instance
  puts $result "group [join [split $key ,]] $check [path_words $path] [expr { $instance == "" ? $top : $instance }]"
}

# worst crossing paths of each partition
foreach {instance level} $levels {
  foreach direction {in out} {
    if { ![llength $crossing($instance,$direction)] } {
      continue
    }
    if { $instance == "" } {
      set way [expr { $direction == "in" ? "-from" : "-to" }]
    } else {
      set way -through
    }
    set path [worst_path $way $crossing($instance,$direction) -path_delay $side]
    set label "[expr { $instance == "" ? $top : $instance }] $direction $check"
    puts $result "crossing $label [path_words $path]"
    if { [llength $path] } {
      set paths [open $paths_file a]
      puts $paths "\ncrossing $label"
      close $paths
      report_checks $way $crossing($instance,$direction) -path_delay $side -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 >> $paths_file
    }
  }
}

# clock arrival at the registers of each level, midway between early and late
set owners {}
foreach {instance level} $instances {
  lappend owners $instance
}
proc owner {name} {
  foreach instance $::owners {
    if { [string first $instance/ $name] == 0 } {
      return $instance
    }
  }
  return ""
}

# macros are no sinks of the tree
set macros $::env(FLAT_MACROS)
set unclocked 0
foreach pin [all_registers -rise_clock [all_clocks] -edge_triggered -clock_pins] {
  if { [get_property [get_cells -of_objects $pin] ref_name] in $macros } {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  # a clock pin that no clock reaches reads as an infinite arrival
  if { ![string is double -strict $early] || ![string is double -strict $late]
       || abs($early) > 1e20 || abs($late) > 1e20 } {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  set latency($name) [expr { ($early + $late) / 2 }]
  lappend registers([owner $name]) $name
}
puts $result "unclocked $unclocked"

proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    if { [get_property $pin is_register_clock] } {
      lappend found [get_full_name $pin]
      continue
    }
    foreach other [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin]] {
      if { [get_property $other is_register_clock] } {
        lappend found [get_full_name $other]
      }
    }
  }
  return $found
}

# port registers of each level, on its own boundary groups
set port_groups [dict create]
foreach {group budget inputs outputs} $top_ports {
  dict lappend port_groups $top,in {*}$inputs
  dict lappend port_groups $top,out {*}$outputs
}
foreach {level group inside inputs outputs} $partition_ports {
  dict lappend port_groups $level,in {*}$inputs
  dict lappend port_groups $level,out {*}$outputs
}
set top_mean ""
foreach {instance level} [concat [list "" $top] $instances] {
  if { ![info exists registers($instance)] } {
    continue
  }
  set sum 0.0
  foreach name $registers($instance) {
    set sum [expr { $sum + $latency($name) }]
  }
  set mean [expr { $sum / [llength $registers($instance)] }]
  if { $instance == "" } {
    set top_mean $mean
  }

  set inputs [concat [dict get $port_groups $level,in] scan_in*]
  set outputs [concat [dict get $port_groups $level,out] scan_out*]
  set ends {}
  set inward [boundary_pins $instance $inputs]
  if { [llength $inward] } {
    lappend ends {*}[get_fanout -from $inward -endpoints_only]
  }
  set outward [boundary_pins $instance $outputs]
  if { [llength $outward] } {
    lappend ends {*}[get_fanin -to $outward -startpoints_only]
  }
  set port_registers [dict create]
  foreach name [clock_pins_of $ends] {
    if { [owner $name] == $instance && [info exists latency($name)] } {
      dict set port_registers $name [expr { $latency($name) - $mean }]
    }
  }

  set low ""
  set high ""
  set worst_name -
  set worst 0.0
  dict for {name offset} $port_registers {
    if { $low == "" || $offset < $low } {
      set low $offset
    }
    if { $high == "" || $offset > $high } {
      set high $offset
    }
    if { abs($offset) >= $worst } {
      set worst [expr { abs($offset) }]
      set worst_name $name
    }
  }
  set label [expr { $instance == "" ? $top : $instance }]
  set shift [expr { $top_mean == "" ? "-" : [tenth [expr { $mean - $top_mean }]] }]
  puts $result [join [list level $label [llength $registers($instance)] [tenth $mean] $shift \
                        [dict size $port_registers] [expr { $low == "" ? "-" : [tenth $low] }] \
                        [expr { $high == "" ? "-" : [tenth $high] }] $worst_name]]
}

# reference pins of the port delays, as the SDC set them
set written [file rootname $::env(FLAT_RESULT)].sdc
write_sdc $written
set stream [open $written]
set constraints [read $stream]
close $stream
set references {}
foreach {match braced plain} [regexp -all -inline {\-reference_pin \[get_pins (?:\{([^\}]*)\}|([^\s\]]+))\]} $constraints] {
  set name [expr { $braced == "" ? $plain : $braced }]
  if { $name ni $references } {
    lappend references $name
  }
}
if { ![llength $references] } {
  puts $result "reference none"
}
foreach name $references {
  set pin [get_pins $name]
  set arrival [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
  puts $result [join [list reference $name [tenth $arrival] [tenth [expr { $arrival - $top_mean }]]]]
}

puts $result complete
close $result
