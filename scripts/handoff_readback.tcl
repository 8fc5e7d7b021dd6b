foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_spef $::env(READBACK_SPEF)
read_sdc $::env(READBACK_SDC)

set result [open $::env(READBACK_RESULT) w]

# setup of the constraints, one count for each kind of warning
with_output_to_variable setup { check_setup -verbose }
set findings 0
foreach line [split $setup "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> text] } {
    puts $result "check $text"
    incr findings
  } elseif { [string trim $line] != "" } {
    puts $result "item [string trim $line]"
  }
}
puts $result "checks $findings"

# Parasitics must cover every net that has a load. A driver with no load, such as a half adder's unused
# carry, is left out of the extraction.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if { $name == "" || [string match "Found *" $name] } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { ![llength $driver] } {
    set driver [get_ports $name]
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
  if { [llength $loads] } {
    puts $result "item unannotated $name"
    incr unannotated
  }
}
puts $result "unannotated $unannotated"

puts $result "setup_wns [format %.3f [worst_slack -max]]"
puts $result "hold_wns [format %.3f [worst_slack -min]]"
puts $result "setup_tns [format %.3f [total_negative_slack -max]]"
puts $result "hold_tns [format %.3f [total_negative_slack -min]]"
puts $result complete
close $result
