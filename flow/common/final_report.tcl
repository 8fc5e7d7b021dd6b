# The finish report reads the extracted wires in one read for both corners, and keeps the constraints as the
# route stage wrote them, with the port budgets counted from the register that was nearest the mean clock
# arrival on that stage's wires. So the wires are read for each corner, and the constraints again on them.
set ::clock_tree_built 1
rename read_spef read_spef_once

proc read_spef {args} {
  foreach corner [sta::corners] {
    read_spef_once -corner [$corner name] {*}$args
  }
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}
