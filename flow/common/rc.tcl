source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5 and above, so estimate them with M5 rather than the platform's average
set_wire_rc -clock -layer M5

# the platform leaves M8 and M9 without resistance, which stops the grid analysis at the top
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
