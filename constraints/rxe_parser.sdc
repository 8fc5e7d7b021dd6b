if {![info exists sdc_mode]} {
  set sdc_mode func
}
source [file join [file dirname [info script]] budgets.tcl]
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period [dict get $clock_period $sdc_mode] [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_max_transition -clock_path $clock_path_slew [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# scan enable
if {$sdc_mode eq "shift"} {
  # shift holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SDC_SCAN_FREE)]} {
  # func holds the scan enable low, and the flow leaves it free so that shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
}

# drive and load
# Timing views are written without port drivers, because a driver would be counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

# partition ports
set outside [at_mean_arrival clk]
foreach {level group inside inputs outputs} $partition_ports {
  if {$level ne "rxe_parser"} {
    continue
  }
  set delay [expr {[dict get $clock_period func] - $setup_uncertainty - $inside}]
  set input_delay $delay
  set input_min 0
  set output_delay $delay
  set output_min 0
  foreach {rlevel rgroup rinput rmin routput routput_min} $partition_rebudget {
    if {$rlevel eq $level && $rgroup eq $group} {
      set input_delay [expr {[dict get $clock_period func] - $setup_uncertainty - $rinput}]
      set input_min $rmin
      set output_delay [expr {[dict get $clock_period func] - $setup_uncertainty - $routput}]
      set output_min $routput_min
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $input_delay [get_ports $inputs]
    set_input_delay {*}$outside -min $input_min [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output_delay [get_ports $outputs]
    set_output_delay {*}$outside -min $output_min [get_ports $outputs]
  }
}

# scan ports
set_input_delay {*}$outside -max [dict get $scan_delay $sdc_mode] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max [dict get $scan_enable_delay $sdc_mode] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max [dict get $scan_delay $sdc_mode] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
