# setup repair before the tree
# The placement's design repair leaves long wires and heavy loads on weak cells chosen for slew alone:
# the top's command paths across the die, and the slice's status skid register driving its select
# copies (-147.7 ps). They get a timing repair here on estimated parasitics.
estimate_parasitics -placement
set repair_args {}
if { [info exists ::env(PLACE_REPAIR_ARGS)] } {
  set repair_args $::env(PLACE_REPAIR_ARGS)
}
repair_timing_helper -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$repair_args

# Legalizing the top's repaired placement moved cells by up to 76 um, which took a command path into
# slice 3 from +22.6 to -47.5 ps. The placement is legalized here and the repair runs once more, so that
# the detailed placement step after it moves nothing (-17.9 ps on that path then).
if { [info exists ::env(PLACE_REPAIR_AGAIN_ARGS)] } {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) {*}$::env(PLACE_REPAIR_AGAIN_ARGS)
}
