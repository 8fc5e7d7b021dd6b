# Each run loads one corner, because with several loaded the fast view takes the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

if { [info exists ::env(VIEW_LIB)] } {
  # the view is written without port drivers, which would be counted into every arc
  set ::env(SDC_NO_DRIVERS) 1
  read_sdc $::env(VIEW_SDC)
  source $::env(FLOW_COMMON)/rc.tcl
  if { [info exists ::env(VIEW_PROPAGATED)] } {
    set_propagated_clock [all_clocks]
  }
  if { [info exists ::env(VIEW_SPEF)] } {
    read_spef $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
  write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
}
