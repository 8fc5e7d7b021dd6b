# global route verdict
# Detailed routing starts only from a global route that meets timing nearly. The router already
# stops on real overflow, so only slack is judged here.
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "global route: worst setup slack $setup, worst hold slack $hold"
if { $setup < -$::env(ROUTE_SETUP_SHORTFALL) } {
  error "global route: setup slack $setup is beyond the $::env(ROUTE_SETUP_SHORTFALL) that detailed routing may start from"
}
if { $hold < -$::env(ROUTE_HOLD_SHORTFALL) } {
  error "global route: hold slack $hold is beyond the $::env(ROUTE_HOLD_SHORTFALL) that detailed routing may start from"
}
