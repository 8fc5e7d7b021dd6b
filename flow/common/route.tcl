# partition clock pins on global routes
# The top's registers come later on global routes than on the placement's estimate, while the
# partitions' clock pins hardly move, so the pins are aligned again and the repairs rerun.
if { [info exists ::env(CTS_BLOCK_VIEWS)] } {
  source $::env(FLOW_COMMON)/block_clocks.tcl
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  global_route -start_incremental
  align_block_clocks global_routing
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # The nets that the repair rebuilt are routed again around the congestion, and one such detour in a
  # gearbox took a path from +13.6 to -76.8 ps, so a second round repairs on the new routes.
  if { [worst_slack -max] < 0 } {
    repair_timing_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

# global route verdict
# Detailed routing starts only from a global route that meets timing nearly. The router already
# stops on real overflow, so only slack is judged here.
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "global route: worst setup slack $setup, worst hold slack $hold"
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay min -format end -group_path_count 20
report_checks -path_delay max -fields {slew cap fanout} -digits 1
if { $setup < -$::env(ROUTE_SETUP_SHORTFALL) } {
  error "global route: setup slack $setup is beyond the $::env(ROUTE_SETUP_SHORTFALL) that detailed routing may start from"
}
if { $hold < -$::env(ROUTE_HOLD_SHORTFALL) } {
  error "global route: hold slack $hold is beyond the $::env(ROUTE_HOLD_SHORTFALL) that detailed routing may start from"
}
