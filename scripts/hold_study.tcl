# Where the hold buffers of a routed layout sit: each hold buffer's fanout is followed through
# further hold buffers to the pins it ends at, and each end is classed by its pin. For scan-in ends
# the launching and capturing registers' clock leaves are compared, and so are those of every scan-in
# pin reached without a hold buffer. Reads STUDY_LEFS, STUDY_LIBS, STUDY_DEF, STUDY_SPEF, STUDY_SDC and
# writes STUDY_REPORT (a summary) and STUDY_REPORT.ends (one line per end).
foreach lef $::env(STUDY_LEFS) { read_lef $lef }
foreach lib $::env(STUDY_LIBS) { read_liberty $lib }
read_def $::env(STUDY_DEF)
read_spef $::env(STUDY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc is_hold { inst } { string match hold* [$inst getName] }
proc first_iterm { inst output } {
  foreach iterm [$inst getITerms] {
    if { ($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal]) } {
      return $iterm
    }
  }
  return ""
}
proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}
# the leaf buffer of a register's clock pin, or - where it has none
proc leaf_of { inst } {
  set clk [$inst findITerm CLK]
  if { $clk == "NULL" || [$clk getNet] == "NULL" } { return "-" }
  set d [driver_iterm [$clk getNet]]
  if { $d == "" } { return "-" }
  return [[$d getInst] getName]
}
proc end_class { iterm } {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if { [string match SDFH* $master] || [string match DFF* $master] } {
    return [expr { $pin == "SI" ? "scan_in" : "register_$pin" }]
  }
  if { [string match fakeram* $master] } { return "sram" }
  if { [[$inst getMaster] isBlock] } { return "partition" }
  return "logic"
}

# every hold buffer, followed from the first of each run
set hold_count 0
set ends {}
set cell_class {}
foreach inst [$block getInsts] {
  if { ![is_hold $inst] } { continue }
  incr hold_count
  set net [[first_iterm $inst 0] getNet]
  set source [driver_iterm $net]
  if { $source != "" && [is_hold [$source getInst]] } { continue }
  set front [list $inst]
  set run_cells {}
  set run_classes {}
  while { [llength $front] } {
    set next {}
    foreach h $front {
      lappend run_cells [$h getName]
      set out_net [[first_iterm $h 1] getNet]
      foreach iterm [$out_net getITerms] {
        if { ![$iterm isInputSignal] } { continue }
        set load [$iterm getInst]
        if { [is_hold $load] } { lappend next $load; continue }
        set class [end_class $iterm]
        dict set run_classes $class 1
        set launch "-"
        if { $source != "" } { set launch [$source getInst] }
        dict set ends "[$load getName]/[[$iterm getMTerm] getName]" [list $class $launch $load]
      }
      foreach bterm [$out_net getBTerms] {
        dict set run_classes port 1
      }
    }
    set front $next
  }
  set class [expr { [dict size $run_classes] == 1 ? [lindex [dict keys $run_classes] 0] : "mixed" }]
  foreach name $run_cells { dict set cell_class $name $class }
}

set report [open $::env(STUDY_REPORT).ends w]
puts $report "# end class hold_slack_ps launch same_leaf distance_um"
set class_ends {}
set scan_same 0
set scan_cross 0
dict for {pin info} $ends {
  lassign $info class launch load
  set slack [get_property [get_pins $pin] slack_min]
  set same "-"
  set distance "-"
  if { $launch != "-" && [$launch findITerm CLK] != "NULL" && [$load findITerm CLK] != "NULL" } {
    set same [expr { [leaf_of $launch] == [leaf_of $load] ? "yes" : "no" }]
    lassign [$launch getLocation] x1 y1
    lassign [$load getLocation] x2 y2
    set distance [format %.1f [expr { (abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu) }]]
    if { $class == "scan_in" } {
      if { $same == "yes" } { incr scan_same } else { incr scan_cross }
    }
  }
  set launch_name [expr { $launch == "-" ? "-" : [$launch getName] }]
  puts $report "$pin $class [format %.1f $slack] $launch_name $same $distance"
  dict incr class_ends $class
}
close $report

# scan-in pins reached without a hold buffer
set plain_same 0
set plain_cross 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [$si getNet] == "NULL" } { continue }
  set d [driver_iterm [$si getNet]]
  if { $d == "" || [is_hold [$d getInst]] || [[$d getInst] findITerm CLK] == "NULL" } { continue }
  if { [leaf_of [$d getInst]] == [leaf_of $inst] } { incr plain_same } else { incr plain_cross }
}

set cells_by_class {}
dict for {name class} $cell_class { dict incr cells_by_class $class }
set summary [open $::env(STUDY_REPORT) w]
puts $summary "hold buffers $hold_count, followed [dict size $cell_class], ends [dict size $ends]"
foreach class [lsort [dict keys $cells_by_class]] {
  set n_ends [expr { [dict exists $class_ends $class] ? [dict get $class_ends $class] : 0 }]
  puts $summary "class $class: [dict get $cells_by_class $class] hold buffers, $n_ends ends"
}
puts $summary "scan_in ends behind hold buffers: $scan_same on the launch register's clock leaf, $scan_cross on another"
puts $summary "scan_in pins without hold buffers: $plain_same on the launch register's clock leaf, $plain_cross on another"
puts $summary "result done"
close $summary
