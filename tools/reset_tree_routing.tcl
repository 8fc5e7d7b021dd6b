# The router's layers for the nets of the rst_n tree (flow/rxe_top/reset_tree.tcl): kept in the database
# for every later step, by the estimates of placement too, which otherwise time them as average wires.
set reset_tree_nets [get_nets -quiet {rst_n reset_tree_*_net}]
if { [llength $reset_tree_nets] < 2 } {
  utl::error FLW 917 "The rst_n tree has no nets to give layers to."
}
set_net_routing -layers $::env(RESET_TREE_LAYERS) $reset_tree_nets
utl::info FLW 918 "[llength $reset_tree_nets] nets of the rst_n tree on $::env(RESET_TREE_LAYERS)."
