`timescale 1ns/1ps

module tb;

`ifdef SCAN_SHIFT
  localparam real PERIOD_NS = 5.0;
`else
  localparam real PERIOD_NS = 0.714;
`endif

  logic       clk = 1'b0;
  logic       rst_n;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic       rx0_ready;
  logic       rx1_ready;
  logic       pd0_valid;
  logic       pd1_valid;
  logic       cfg_valid;
  logic       load_fence;

  always #(PERIOD_NS / 2) clk = ~clk;

  // every input idle, the configuration unit ready
  rxe_parser dut (
    .clk,
    .rst_n,
    .scan_en,
    .scan_in,
    .scan_out,
    .stall       (1'b0),
    .rx0_valid   (1'b0),
    .rx0_ready,
    .rx0_data    ('0),
    .rx0_bytes   ('0),
    .rx0_conn    ('0),
    .rx0_cfg     (1'b0),
    .rx1_valid   (1'b0),
    .rx1_ready,
    .rx1_data    ('0),
    .rx1_bytes   ('0),
    .rx1_conn    ('0),
    .rx1_cfg     (1'b0),
    .pd0_valid,
    .pd0_kind    (),
    .pd0_data    (),
    .pd0_bytes   (),
    .pd0_slice   (),
    .pd0_slot    (),
    .pd0_conn    (),
    .pd0_verdict (),
    .pd1_valid,
    .pd1_kind    (),
    .pd1_data    (),
    .pd1_bytes   (),
    .pd1_slice   (),
    .pd1_slot    (),
    .pd1_conn    (),
    .pd1_verdict (),
    .crd_return  ('0),
    .load_mark   (1'b0),
    .load_slice  ('0),
    .load_fence,
    .cfg_valid,
    .cfg_ready   (1'b1),
    .cfg_write   (),
    .cfg_addr    (),
    .cfg_wdata   (),
    .cfg_tag     (),
    .cfg_event0  (),
    .cfg_event1  ()
  );

`ifdef SCAN_SHIFT
  assign rst_n = 1'b1;

  scan_shift #(.CHAINS(8)) test (.clk, .scan_en, .scan_in, .scan_out);
`else
  assign scan_en = 1'b0;
  assign scan_in = '0;

  reset_watch #(
    .WIDTH (6),
    .NAMES ("rx0_ready rx1_ready pd0_valid pd1_valid cfg_valid load_fence")
  ) test (
    .clk,
    .rst_n,
    .control ({rx0_ready, rx1_ready, pd0_valid, pd1_valid, cfg_valid, load_fence})
  );
`endif

endmodule
