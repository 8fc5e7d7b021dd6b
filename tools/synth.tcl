set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# libraries, cells first and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set_reset_inputs rst_n
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top -include rtl/common {*}$::env(SYNTH_FILES)
link_design $top

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates that the RTL instantiates stay, also those that are always enabled.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages
write_netlist $out/synth.v

# reports
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
report_results
