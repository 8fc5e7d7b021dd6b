source $::env(FLOW_COMMON)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set height [expr { [$die dy] / double($dbu) }]

# command, gearbox stream and status on the west edge, facing the top strip
place_edge_pins west [expr { $height - 1.0 }] [expr { 0.71 * $height }] M4 \
  [concat cmd_valid cmd_ready [port_names cmd_data*]]
place_edge_pins west [expr { 0.69 * $height }] [expr { 0.17 * $height }] M4 \
  [concat in_valid in_ready [port_names in_kind*] [port_names in_bytes*] [port_names in_slot*] \
    [port_names in_conn*] [port_names in_verdict*] [port_names in_data*]]
place_edge_pins west [expr { 0.15 * $height }] 1.0 M4 \
  [concat sts_valid sts_ready [port_names sts_data*]]

# reset, alarm stall and scan enable at mid-height, from the top strip
place_edge_pins west [expr { 0.47 * $height }] [expr { 0.52 * $height }] M6 {stall rst_n scan_en}

# clock on the east edge at mid-height, where the top's east branch meets the AXI port registers
place_edge_pins east [expr { 0.5 * $height }] [expr { 0.5 * $height }] M6 clk

# each chain's pins beside the band of flops that it covers
for { set chain 0 } { $chain < 8 } { incr chain } {
  set center [expr { ($chain + 0.5) * $height / 8.0 }]
  place_edge_pins west [expr { $center - 0.5 }] [expr { $center + 0.5 }] M6 \
    [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# the AXI write master on the east edge, beside the top's own AXI pins
place_edge_pins east [expr { $height - 1.0 }] 1.0 M4 \
  [concat axi_awvalid axi_awready [port_names axi_awaddr*] [port_names axi_awlen*] \
    [port_names axi_awsize*] [port_names axi_awburst*] axi_wvalid axi_wready axi_wlast \
    [port_names axi_wstrb*] [port_names axi_wdata*] axi_bvalid axi_bready [port_names axi_bresp*]]
