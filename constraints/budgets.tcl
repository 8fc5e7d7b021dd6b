# clock by mode
set clock_period [dict create func 714 shift 5000]
set setup_uncertainty 20
set hold_uncertainty 8

# Clock paths are held to 70 ps, about a tenth of the period, in both modes and at
# every corner. Chip integration times the block with these constraints, so the
# limit stands here and not only in the tree builder's settings.
set clock_path_slew 70

# port drive and load
set port_driver BUFx4_ASAP7_75t_L
set port_load 4

# partition port budgets
# Every partition port is registered beside its pin. Of the 694 ps left after
# the setup uncertainty, a first budget gives 278 ps (40%) to the register path
# inside the partition, as much to the other side and 138 ps to the top wire
# and the skew between levels. A port's delay outside is the rest of the
# period, 416 ps for the first budget. The parser's rx ports and the slices'
# AXI ports are the die's own pins, so they take what the top's I/O delays
# leave: 409 ps after the 285 ps west delay and 339 ps after the 355 ps east
# delay.
set partition_inside 278

# level, group, time inside in ps, inputs, outputs
set partition_ports {
  rxe_parser rx     409 {rx?_valid rx?_data* rx?_bytes* rx?_conn* rx?_cfg} {rx?_ready}
  rxe_parser pd     278 {} {pd?_*}
  rxe_parser credit 278 {crd_return*} {}
  rxe_parser cfg    278 {cfg_ready} {cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_tag* cfg_event?*}
  rxe_parser load   278 {load_mark load_slice*} {load_fence}
  rxe_parser stall  278 {stall} {}
  rxe_parser reset  278 {rst_n} {}
  rxe_slice  in     278 {in_valid in_kind* in_data* in_bytes* in_slot* in_conn* in_verdict*} {in_ready}
  rxe_slice  cmd    278 {cmd_valid cmd_data*} {cmd_ready}
  rxe_slice  sts    278 {sts_ready} {sts_valid sts_data*}
  rxe_slice  axi    339 {axi_awready axi_wready axi_bvalid axi_bresp*} {axi_awvalid axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}
  rxe_slice  stall  278 {stall} {}
  rxe_slice  reset  278 {rst_n} {}
}

# rebudget of the die's own pins
# The top buffers each of the die's own pins beside its partition pin, and its
# port delays count from the mean of its own registers, while the slices
# capture on their own early clock and the parser's registers stand after that
# mean. Flat timing of the assembled design (specification, Partition port
# budgets) gives the time these groups take outside, so each takes a time
# inside and a minimum input delay that keep the partition's margin in the
# assembled design. The slices' AXI outputs reach the die pins through the
# port buffers from the slices' early clock, so they take a negative minimum
# output delay, which keeps them from reaching the pins too soon for the top's
# hold. Level, group, time inside for the inputs in ps, minimum input delay in
# ps, time inside for the outputs in ps, minimum output delay in ps.
set partition_rebudget {
  rxe_slice  axi 284 -10 280 -20
  rxe_parser rx  364 -20 365 0
}

# scan ports
# In shift the chains run at 5 ns and the scan ports get a fifth of it. In
# func they carry nothing, and they get the partition figure.
set scan_delay [dict create func [expr {[dict get $clock_period func] - $setup_uncertainty - $partition_inside}] shift 1000]

# top ports from the specification
set top_ports {
  rx  285 {rx?_valid rx?_data* rx?_bytes* rx?_conn* rx?_cfg} {rx?_ready}
  axi 355 {axi?_awready axi?_wready axi?_bvalid axi?_bresp*} {axi?_awvalid axi?_awaddr* axi?_awlen* axi?_awsize* axi?_awburst* axi?_wvalid axi?_wdata* axi?_wstrb* axi?_wlast axi?_bready}
  cmd 320 {cmd_valid cmd_data*}                            {cmd_ready}
  sts 320 {sts_ready}                                      {sts_valid sts_data*}
}
set top_scan_delay [dict create func 320 shift 1000]

# The flow leaves the scan enable free in func, where the scan pins carry
# nothing that func timing should repair, so the flow times them from the
# edge there. Sign-off reads the constraints without the setting.
if {[info exists ::env(SDC_SCAN_FREE)]} {
  dict set scan_delay func 0
  dict set top_scan_delay func 0
}

# The scan enable is static in func. The flow leaves it free there, so it is
# timed from the edge to give its buffer tree the whole cycle.
set scan_enable_delay [dict create func 0 shift 1000]
