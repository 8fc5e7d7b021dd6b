module rxe_top
  import rxe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out,

  input  logic         rx0_valid,
  output logic         rx0_ready,
  input  logic [511:0] rx0_data,
  input  logic [6:0]   rx0_bytes,
  input  logic [9:0]   rx0_conn,
  input  logic         rx0_cfg,

  input  logic         rx1_valid,
  output logic         rx1_ready,
  input  logic [511:0] rx1_data,
  input  logic [6:0]   rx1_bytes,
  input  logic [9:0]   rx1_conn,
  input  logic         rx1_cfg,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  output logic         axi0_awvalid,
  input  logic         axi0_awready,
  output logic [47:0]  axi0_awaddr,
  output logic [7:0]   axi0_awlen,
  output logic [2:0]   axi0_awsize,
  output logic [1:0]   axi0_awburst,
  output logic         axi0_wvalid,
  input  logic         axi0_wready,
  output logic [255:0] axi0_wdata,
  output logic [31:0]  axi0_wstrb,
  output logic         axi0_wlast,
  input  logic         axi0_bvalid,
  output logic         axi0_bready,
  input  logic [1:0]   axi0_bresp,

  output logic         axi1_awvalid,
  input  logic         axi1_awready,
  output logic [47:0]  axi1_awaddr,
  output logic [7:0]   axi1_awlen,
  output logic [2:0]   axi1_awsize,
  output logic [1:0]   axi1_awburst,
  output logic         axi1_wvalid,
  input  logic         axi1_wready,
  output logic [255:0] axi1_wdata,
  output logic [31:0]  axi1_wstrb,
  output logic         axi1_wlast,
  input  logic         axi1_bvalid,
  output logic         axi1_bready,
  input  logic [1:0]   axi1_bresp,

  output logic         axi2_awvalid,
  input  logic         axi2_awready,
  output logic [47:0]  axi2_awaddr,
  output logic [7:0]   axi2_awlen,
  output logic [2:0]   axi2_awsize,
  output logic [1:0]   axi2_awburst,
  output logic         axi2_wvalid,
  input  logic         axi2_wready,
  output logic [255:0] axi2_wdata,
  output logic [31:0]  axi2_wstrb,
  output logic         axi2_wlast,
  input  logic         axi2_bvalid,
  output logic         axi2_bready,
  input  logic [1:0]   axi2_bresp,

  output logic         axi3_awvalid,
  input  logic         axi3_awready,
  output logic [47:0]  axi3_awaddr,
  output logic [7:0]   axi3_awlen,
  output logic [2:0]   axi3_awsize,
  output logic [1:0]   axi3_awburst,
  output logic         axi3_wvalid,
  input  logic         axi3_wready,
  output logic [255:0] axi3_wdata,
  output logic [31:0]  axi3_wstrb,
  output logic         axi3_wlast,
  input  logic         axi3_bvalid,
  output logic         axi3_bready,
  input  logic [1:0]   axi3_bresp

);

  logic reset_n;
  logic sweep_done;
  logic alarm;

  rxe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .rst_n      (reset_n),
    .sweep_done (sweep_done)
  );

  // handshake outputs
  logic                   rx0_ready_held;
  logic                   rx1_ready_held;
  logic                   cmd_ready_held;
  logic                   sts_valid_held;
  logic [SLICE_COUNT-1:0] awvalid_held;
  logic [SLICE_COUNT-1:0] wvalid_held;
  logic [SLICE_COUNT-1:0] bready_held;

  assign rx0_ready = rx0_ready_held;
  assign rx1_ready = rx1_ready_held;
  assign cmd_ready = cmd_ready_held;
  assign sts_valid = sts_valid_held;

  // AXI requires awvalid and wvalid low while ARESETn (rst_n) is low, and the synchronized reset
  // reaches the slices' valid registers only at the fourth edge, so these two are gated with the pin.
  assign axi0_awvalid = awvalid_held[0] & rst_n;
  assign axi1_awvalid = awvalid_held[1] & rst_n;
  assign axi2_awvalid = awvalid_held[2] & rst_n;
  assign axi3_awvalid = awvalid_held[3] & rst_n;
  assign axi0_wvalid = wvalid_held[0] & rst_n;
  assign axi1_wvalid = wvalid_held[1] & rst_n;
  assign axi2_wvalid = wvalid_held[2] & rst_n;
  assign axi3_wvalid = wvalid_held[3] & rst_n;

  assign axi0_bready = bready_held[0];
  assign axi1_bready = bready_held[1];
  assign axi2_bready = bready_held[2];
  assign axi3_bready = bready_held[3];

  // fixed AXI fields
  // Bursts are 32-byte aligned INCR bursts of 32-byte beats and at most 16
  // beats, so these fields are driven here as constants. The slices drive
  // the same values, but a partition's constant output has no timing arc at
  // this level.
  logic [47:0] slice_awaddr [SLICE_COUNT];
  logic [7:0]  slice_awlen [SLICE_COUNT];
  logic [2:0]  slice_awsize [SLICE_COUNT];
  logic [1:0]  slice_awburst [SLICE_COUNT];

  assign axi0_awaddr = {slice_awaddr[0][47:5], 5'd0};
  assign axi0_awlen = {4'd0, slice_awlen[0][3:0]};
  assign axi0_awsize = 3'd5;
  assign axi0_awburst = 2'd1;
  assign axi1_awaddr = {slice_awaddr[1][47:5], 5'd0};
  assign axi1_awlen = {4'd0, slice_awlen[1][3:0]};
  assign axi1_awsize = 3'd5;
  assign axi1_awburst = 2'd1;
  assign axi2_awaddr = {slice_awaddr[2][47:5], 5'd0};
  assign axi2_awlen = {4'd0, slice_awlen[2][3:0]};
  assign axi2_awsize = 3'd5;
  assign axi2_awburst = 2'd1;
  assign axi3_awaddr = {slice_awaddr[3][47:5], 5'd0};
  assign axi3_awlen = {4'd0, slice_awlen[3][3:0]};
  assign axi3_awsize = 3'd5;
  assign axi3_awburst = 2'd1;

  // input streams
  // the parser abuts the west edge, so its own input registers serve as the
  // pin registers and it drops rx ready on the stall itself
  logic         port0_valid;
  logic         port0_ready;
  logic [511:0] port0_data;
  logic [6:0]   port0_bytes;
  logic [9:0]   port0_conn;
  logic         port0_cfg;
  logic         port1_valid;
  logic         port1_ready;
  logic [511:0] port1_data;
  logic [6:0]   port1_bytes;
  logic [9:0]   port1_conn;
  logic         port1_cfg;

  assign port0_valid = rx0_valid;
  assign port0_data = rx0_data;
  assign port0_bytes = rx0_bytes;
  assign port0_conn = rx0_conn;
  assign port0_cfg = rx0_cfg;
  assign rx0_ready_held = port0_ready;
  assign port1_valid = rx1_valid;
  assign port1_data = rx1_data;
  assign port1_bytes = rx1_bytes;
  assign port1_conn = rx1_conn;
  assign port1_cfg = rx1_cfg;
  assign rx1_ready_held = port1_ready;

  // parser
  logic         pd0_valid;
  logic [1:0]   pd0_kind;
  logic [511:0] pd0_data;
  logic [6:0]   pd0_bytes;
  logic [1:0]   pd0_slice;
  logic [7:0]   pd0_slot;
  logic [9:0]   pd0_conn;
  logic [1:0]   pd0_verdict;
  logic         pd1_valid;
  logic [1:0]   pd1_kind;
  logic [511:0] pd1_data;
  logic [6:0]   pd1_bytes;
  logic [1:0]   pd1_slice;
  logic [7:0]   pd1_slot;
  logic [9:0]   pd1_conn;
  logic [1:0]   pd1_verdict;
  logic [3:0]   credit;
  logic         load_mark;
  logic [1:0]   load_slice;
  logic         load_fence;
  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [7:0]   cfg_tag;
  logic [6:0]   cfg_event0;
  logic [6:0]   cfg_event1;

  rxe_parser u_parser (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .stall       (alarm),
    .rx0_valid   (port0_valid),
    .rx0_ready   (port0_ready),
    .rx0_data    (port0_data),
    .rx0_bytes   (port0_bytes),
    .rx0_conn    (port0_conn),
    .rx0_cfg     (port0_cfg),
    .rx1_valid   (port1_valid),
    .rx1_ready   (port1_ready),
    .rx1_data    (port1_data),
    .rx1_bytes   (port1_bytes),
    .rx1_conn    (port1_conn),
    .rx1_cfg     (port1_cfg),
    .pd0_valid   (pd0_valid),
    .pd0_kind    (pd0_kind),
    .pd0_data    (pd0_data),
    .pd0_bytes   (pd0_bytes),
    .pd0_slice   (pd0_slice),
    .pd0_slot    (pd0_slot),
    .pd0_conn    (pd0_conn),
    .pd0_verdict (pd0_verdict),
    .pd1_valid   (pd1_valid),
    .pd1_kind    (pd1_kind),
    .pd1_data    (pd1_data),
    .pd1_bytes   (pd1_bytes),
    .pd1_slice   (pd1_slice),
    .pd1_slot    (pd1_slot),
    .pd1_conn    (pd1_conn),
    .pd1_verdict (pd1_verdict),
    .crd_return  (credit),
    .load_mark   (load_mark),
    .load_slice  (load_slice),
    .load_fence  (load_fence),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_tag     (cfg_tag),
    .cfg_event0  (cfg_event0),
    .cfg_event1  (cfg_event1)
  );

  // steering, first stage of each stream
  logic         steer0_valid;
  logic [1:0]   steer0_kind;
  logic [511:0] steer0_data;
  logic [6:0]   steer0_bytes;
  logic [1:0]   steer0_slice;
  logic [7:0]   steer0_slot;
  logic [9:0]   steer0_conn;
  logic [1:0]   steer0_verdict;
  logic         steer1_valid;
  logic [1:0]   steer1_kind;
  logic [511:0] steer1_data;
  logic [6:0]   steer1_bytes;
  logic [1:0]   steer1_slice;
  logic [7:0]   steer1_slot;
  logic [9:0]   steer1_conn;
  logic [1:0]   steer1_verdict;

  rxe_pd_stage u_steer0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .in_valid    (pd0_valid),
    .in_kind     (pd0_kind),
    .in_data     (pd0_data),
    .in_bytes    (pd0_bytes),
    .in_slice    (pd0_slice),
    .in_slot     (pd0_slot),
    .in_conn     (pd0_conn),
    .in_verdict  (pd0_verdict),
    .out_valid   (steer0_valid),
    .out_kind    (steer0_kind),
    .out_data    (steer0_data),
    .out_bytes   (steer0_bytes),
    .out_slice   (steer0_slice),
    .out_slot    (steer0_slot),
    .out_conn    (steer0_conn),
    .out_verdict (steer0_verdict)
  );

  rxe_pd_stage u_steer1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .in_valid    (pd1_valid),
    .in_kind     (pd1_kind),
    .in_data     (pd1_data),
    .in_bytes    (pd1_bytes),
    .in_slice    (pd1_slice),
    .in_slot     (pd1_slot),
    .in_conn     (pd1_conn),
    .in_verdict  (pd1_verdict),
    .out_valid   (steer1_valid),
    .out_kind    (steer1_kind),
    .out_data    (steer1_data),
    .out_bytes   (steer1_bytes),
    .out_slice   (steer1_slice),
    .out_slot    (steer1_slot),
    .out_conn    (steer1_conn),
    .out_verdict (steer1_verdict)
  );

  // gearboxes, command and status paths of the slices
  logic [SLICE_COUNT-1:0]                 in_valid;
  logic [SLICE_COUNT-1:0]                 in_ready;
  logic [SLICE_COUNT-1:0][1:0]            in_kind;
  logic [SLICE_COUNT-1:0][SLICE_BITS-1:0] in_data;
  logic [SLICE_COUNT-1:0][5:0]            in_bytes;
  logic [SLICE_COUNT-1:0][7:0]            in_slot;
  logic [SLICE_COUNT-1:0][9:0]            in_conn;
  logic [SLICE_COUNT-1:0][1:0]            in_verdict;
  logic [SLICE_COUNT-1:0]                 slice_cmd_valid;
  logic [SLICE_COUNT-1:0]                 slice_cmd_ready;
  logic [SLICE_COUNT-1:0][127:0]          slice_cmd_data;
  logic [SLICE_COUNT-1:0]                 fence;
  logic [SLICE_COUNT:0]                   status_valid;
  logic [SLICE_COUNT:0]                   status_ready;
  logic [SLICE_COUNT:0][63:0]             status_data;

  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_gearbox
    rxe_gearbox #(
      .SLICE (2'(slice))
    ) u_gearbox (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .pd0_valid   (steer0_valid),
      .pd0_kind    (steer0_kind),
      .pd0_data    (steer0_data),
      .pd0_bytes   (steer0_bytes),
      .pd0_slice   (steer0_slice),
      .pd0_slot    (steer0_slot),
      .pd0_conn    (steer0_conn),
      .pd0_verdict (steer0_verdict),
      .pd1_valid   (steer1_valid),
      .pd1_kind    (steer1_kind),
      .pd1_data    (steer1_data),
      .pd1_bytes   (steer1_bytes),
      .pd1_slice   (steer1_slice),
      .pd1_slot    (steer1_slot),
      .pd1_conn    (steer1_conn),
      .pd1_verdict (steer1_verdict),
      .fence       (fence[slice]),
      .credit      (credit[slice]),
      .out_valid   (in_valid[slice]),
      .out_ready   (in_ready[slice]),
      .out_kind    (in_kind[slice]),
      .out_data    (in_data[slice]),
      .out_bytes   (in_bytes[slice]),
      .out_slot    (in_slot[slice]),
      .out_conn    (in_conn[slice]),
      .out_verdict (in_verdict[slice])
    );
  end

  rxe_command_dist u_command_dist (
    .clk         (clk),
    .rst_n       (reset_n),
    .sweep_done  (sweep_done),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready_held),
    .cmd_data    (cmd_data),
    .slice_valid (slice_cmd_valid),
    .slice_ready (slice_cmd_ready),
    .slice_data  (slice_cmd_data),
    .load_mark   (load_mark),
    .load_slice  (load_slice),
    .load_fence  (load_fence),
    .fence       (fence)
  );

  logic        merge_valid;
  logic        merge_ready;
  logic [63:0] merge_data;

  rxe_status_merge u_status_merge (
    .clk          (clk),
    .rst_n        (reset_n),
    .source_valid (status_valid),
    .source_ready (status_ready),
    .source_data  (status_data),
    .sts_valid    (merge_valid),
    .sts_ready    (merge_ready),
    .sts_data     (merge_data)
  );

  // The status pins get a skid of their own beside them, so the late sts_ready pin only enables
  // the pin registers and the merge sees a registered ready.
  rxe_pin_skid #(
    .WIDTH (64)
  ) u_status_pins (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (1'b1),
    .pin_valid (merge_valid),
    .pin_ready (merge_ready),
    .pin_word  (merge_data),
    .out_valid (sts_valid_held),
    .out_ready (sts_ready),
    .out_word  (sts_data)
  );

  // configuration unit and sensor
  logic       trim_write;
  logic [3:0] trim_data;
  logic [3:0] sensor_trim;
  logic [9:0] sensor_temp;
  logic       sensor_alarm;
  logic [9:0] temp;
  logic       alarm_now;

  rxe_config u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .sweep_done     (sweep_done),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_tag        (cfg_tag),
    .cfg_event0     (cfg_event0),
    .cfg_event1     (cfg_event1),
    .response_valid (status_valid[SLICE_COUNT]),
    .response_ready (status_ready[SLICE_COUNT]),
    .response_data  (status_data[SLICE_COUNT]),
    .trim_write     (trim_write),
    .trim_data      (trim_data),
    .trim           (sensor_trim),
    .temp           (temp),
    .alarm_now      (alarm_now)
  );

  rxe_sensor_if u_sensor_if (
    .clk          (clk),
    .rst_n        (reset_n),
    .trim_write   (trim_write),
    .trim_data    (trim_data),
    .sensor_trim  (sensor_trim),
    .sensor_temp  (sensor_temp),
    .sensor_alarm (sensor_alarm),
    .temp         (temp),
    .alarm_now    (alarm_now),
    .alarm        (alarm)
  );

  rxe_sensor u_sensor (
    .clk   (clk),
    .trim  (sensor_trim),
    .temp  (sensor_temp),
    .alarm (sensor_alarm)
  );

  rxe_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .stall       (alarm),
    .in_valid    (in_valid[0]),
    .in_ready    (in_ready[0]),
    .in_kind     (in_kind[0]),
    .in_data     (in_data[0]),
    .in_bytes    (in_bytes[0]),
    .in_slot     (in_slot[0]),
    .in_conn     (in_conn[0]),
    .in_verdict  (in_verdict[0]),
    .cmd_valid   (slice_cmd_valid[0]),
    .cmd_ready   (slice_cmd_ready[0]),
    .cmd_data    (slice_cmd_data[0]),
    .sts_valid   (status_valid[0]),
    .sts_ready   (status_ready[0]),
    .sts_data    (status_data[0]),
    .axi_awvalid (awvalid_held[0]),
    .axi_awready (axi0_awready),
    .axi_awaddr  (slice_awaddr[0]),
    .axi_awlen   (slice_awlen[0]),
    .axi_awsize  (slice_awsize[0]),
    .axi_awburst (slice_awburst[0]),
    .axi_wvalid  (wvalid_held[0]),
    .axi_wready  (axi0_wready),
    .axi_wdata   (axi0_wdata),
    .axi_wstrb   (axi0_wstrb),
    .axi_wlast   (axi0_wlast),
    .axi_bvalid  (axi0_bvalid),
    .axi_bready  (bready_held[0]),
    .axi_bresp   (axi0_bresp)
  );

  rxe_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .stall       (alarm),
    .in_valid    (in_valid[1]),
    .in_ready    (in_ready[1]),
    .in_kind     (in_kind[1]),
    .in_data     (in_data[1]),
    .in_bytes    (in_bytes[1]),
    .in_slot     (in_slot[1]),
    .in_conn     (in_conn[1]),
    .in_verdict  (in_verdict[1]),
    .cmd_valid   (slice_cmd_valid[1]),
    .cmd_ready   (slice_cmd_ready[1]),
    .cmd_data    (slice_cmd_data[1]),
    .sts_valid   (status_valid[1]),
    .sts_ready   (status_ready[1]),
    .sts_data    (status_data[1]),
    .axi_awvalid (awvalid_held[1]),
    .axi_awready (axi1_awready),
    .axi_awaddr  (slice_awaddr[1]),
    .axi_awlen   (slice_awlen[1]),
    .axi_awsize  (slice_awsize[1]),
    .axi_awburst (slice_awburst[1]),
    .axi_wvalid  (wvalid_held[1]),
    .axi_wready  (axi1_wready),
    .axi_wdata   (axi1_wdata),
    .axi_wstrb   (axi1_wstrb),
    .axi_wlast   (axi1_wlast),
    .axi_bvalid  (axi1_bvalid),
    .axi_bready  (bready_held[1]),
    .axi_bresp   (axi1_bresp)
  );

  rxe_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32]),
    .stall       (alarm),
    .in_valid    (in_valid[2]),
    .in_ready    (in_ready[2]),
    .in_kind     (in_kind[2]),
    .in_data     (in_data[2]),
    .in_bytes    (in_bytes[2]),
    .in_slot     (in_slot[2]),
    .in_conn     (in_conn[2]),
    .in_verdict  (in_verdict[2]),
    .cmd_valid   (slice_cmd_valid[2]),
    .cmd_ready   (slice_cmd_ready[2]),
    .cmd_data    (slice_cmd_data[2]),
    .sts_valid   (status_valid[2]),
    .sts_ready   (status_ready[2]),
    .sts_data    (status_data[2]),
    .axi_awvalid (awvalid_held[2]),
    .axi_awready (axi2_awready),
    .axi_awaddr  (slice_awaddr[2]),
    .axi_awlen   (slice_awlen[2]),
    .axi_awsize  (slice_awsize[2]),
    .axi_awburst (slice_awburst[2]),
    .axi_wvalid  (wvalid_held[2]),
    .axi_wready  (axi2_wready),
    .axi_wdata   (axi2_wdata),
    .axi_wstrb   (axi2_wstrb),
    .axi_wlast   (axi2_wlast),
    .axi_bvalid  (axi2_bvalid),
    .axi_bready  (bready_held[2]),
    .axi_bresp   (axi2_bresp)
  );

  rxe_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:40]),
    .scan_out    (scan_out[47:40]),
    .stall       (alarm),
    .in_valid    (in_valid[3]),
    .in_ready    (in_ready[3]),
    .in_kind     (in_kind[3]),
    .in_data     (in_data[3]),
    .in_bytes    (in_bytes[3]),
    .in_slot     (in_slot[3]),
    .in_conn     (in_conn[3]),
    .in_verdict  (in_verdict[3]),
    .cmd_valid   (slice_cmd_valid[3]),
    .cmd_ready   (slice_cmd_ready[3]),
    .cmd_data    (slice_cmd_data[3]),
    .sts_valid   (status_valid[3]),
    .sts_ready   (status_ready[3]),
    .sts_data    (status_data[3]),
    .axi_awvalid (awvalid_held[3]),
    .axi_awready (axi3_awready),
    .axi_awaddr  (slice_awaddr[3]),
    .axi_awlen   (slice_awlen[3]),
    .axi_awsize  (slice_awsize[3]),
    .axi_awburst (slice_awburst[3]),
    .axi_wvalid  (wvalid_held[3]),
    .axi_wready  (axi3_wready),
    .axi_wdata   (axi3_wdata),
    .axi_wstrb   (axi3_wstrb),
    .axi_wlast   (axi3_wlast),
    .axi_bvalid  (axi3_bvalid),
    .axi_bready  (bready_held[3]),
    .axi_bresp   (axi3_bresp)
  );

  // top chains are stitched after synthesis
  assign scan_out[7:0] = 8'd0;

endmodule
