# setup margin of the repairs on global routes
# It is set here rather than in the level's settings, where the floorplan's own repair would take it
# too and move the placement.
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
