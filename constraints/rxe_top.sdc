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

# The sensor's figures are one set for every corner, so it is derated as a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */rxe_sensor]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */rxe_sensor]

# scan enable
if {$sdc_mode eq "shift"} {
  # shift holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
} elseif {![info exists ::env(SDC_SCAN_FREE)]} {
  # func holds the scan enable low, and the flow leaves it free so that shift paths get hold repair
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Left free in the flow, the scan enable would be timed at the func period across the whole die.
  # It is static in func and moves only in shift, so its setup gets the shift period of 7 cycles.
  set_multicycle_path -setup 7 -from [get_ports scan_en]
  set_multicycle_path -hold 6 -from [get_ports scan_en]
}

# drive and load
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

# reset
# rst_n is asynchronous. It feeds the reset synchronizer and the gates of the AXI awvalid and wvalid pins,
# which must fall with it, so both paths are bounded to one period, the pins' output budget included,
# and have no hold check.
set_max_delay -ignore_clock_latency [dict get $clock_period func] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# offload engine, AXI, command and status ports
set outside [at_mean_arrival clk]
foreach {group budget inputs outputs} $top_ports {
  set_input_delay {*}$outside -max $budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max $budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}

# scan ports
set_input_delay {*}$outside -max [dict get $top_scan_delay $sdc_mode] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max [dict get $scan_enable_delay $sdc_mode] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max [dict get $top_scan_delay $sdc_mode] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$sdc_mode eq "func" && ![info exists ::env(SDC_SCAN_FREE)]} {
  # In func the scan enable is held low, so a scan pin reaches only SI pins that no scan flop selects,
  # at this level and inside the partitions. The partitions' views cannot show that enable, so these
  # paths get the 7 cycles of the shift period in func too, where shift mode times them. The chains are
  # traced from every scan_in to SI pins alone by the scan shift simulation.
  set_multicycle_path -setup 7 -from [get_ports scan_in*]
  set_multicycle_path -hold 6 -from [get_ports scan_in*]
  set_multicycle_path -setup 7 -to [get_ports scan_out*]
  set_multicycle_path -hold 6 -to [get_ports scan_out*]
}
