source $::env(FLOW_COMMON)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set height [expr { [$die dy] / double($dbu) }]
set middle [expr { $height / 2 }]

# the bank block at mid-height leaves the edges beside it free of pins
set block_half 44.0

# offload-engine streams on the west edge, port 0 in the north half and port 1 in the south
foreach port {0 1} from [list [expr { $height - 1.0 }] [expr { $middle - $block_half }]] \
  to [list [expr { $middle + $block_half }] 1.0] {
  place_edge_pins west $from $to M4 \
    [concat rx${port}_valid rx${port}_ready rx${port}_cfg [port_names rx${port}_bytes*] \
      [port_names rx${port}_conn*] [port_names rx${port}_data*]]
}

# payload streams on the east edge towards the top strip, in the same halves
foreach port {0 1} from [list [expr { $height - 1.0 }] [expr { $middle - $block_half - 16.0 }]] \
  to [list [expr { $middle + $block_half + 16.0 }] 1.0] {
  place_edge_pins east $from $to M4 \
    [concat pd${port}_valid [port_names pd${port}_kind*] [port_names pd${port}_slice*] \
      [port_names pd${port}_slot*] [port_names pd${port}_conn*] [port_names pd${port}_verdict*] \
      [port_names pd${port}_bytes*] [port_names pd${port}_data*]]
}

# configuration requests, credits and load marks beside the bank block, nearest the configuration unit
place_edge_pins east [expr { $middle + $block_half + 15.0 }] [expr { $middle + $block_half + 1.0 }] M4 \
  [concat cfg_valid cfg_ready cfg_write [port_names cfg_tag*] [port_names cfg_addr*] \
    [port_names cfg_wdata*]]
place_edge_pins east [expr { $middle - $block_half - 1.0 }] [expr { $middle - $block_half - 15.0 }] M4 \
  [concat [port_names crd_return*] [port_names cfg_event0*] [port_names cfg_event1*] load_mark [port_names load_slice*] load_fence]

# clock, reset and alarm stall, where the top's trunk meets the strip
place_edge_pins east [expr { $middle + $block_half + 1.0 }] [expr { $middle + $block_half + 6.0 }] M6 \
  {stall rst_n clk scan_en}

# each chain's pins beside the band of flops that it covers
for { set chain 0 } { $chain < 8 } { incr chain } {
  set center [expr { ($chain + 0.5) * $height / 8.0 }]
  place_edge_pins east [expr { $center - 0.5 }] [expr { $center + 0.5 }] M6 \
    [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
