module rxe_parser (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         stall,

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

  output logic         pd0_valid,
  output logic [1:0]   pd0_kind,
  output logic [511:0] pd0_data,
  output logic [6:0]   pd0_bytes,
  output logic [1:0]   pd0_slice,
  output logic [7:0]   pd0_slot,
  output logic [9:0]   pd0_conn,
  output logic [1:0]   pd0_verdict,

  output logic         pd1_valid,
  output logic [1:0]   pd1_kind,
  output logic [511:0] pd1_data,
  output logic [6:0]   pd1_bytes,
  output logic [1:0]   pd1_slice,
  output logic [7:0]   pd1_slot,
  output logic [9:0]   pd1_conn,
  output logic [1:0]   pd1_verdict,

  input  logic [3:0]   crd_return,

  input  logic         load_mark,
  input  logic [1:0]   load_slice,
  output logic         load_fence,

  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic         cfg_write,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  output logic [7:0]   cfg_tag,
  output logic [6:0]   cfg_event0,
  output logic [6:0]   cfg_event1
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // the pin reset is registered once for each unit, so that the reset trees
  // start at a register. the port registers take the pin reset itself, so no
  // port acts while the logic behind it is still in reset
  logic [6:0] unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= {7{rst_n}};
  end

  logic stall_held;
  logic sweep_done;
  logic accept;
  logic [1:0] number_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_held <= 1'b0;
    end else begin
      stall_held <= stall;
    end
  end

  assign accept = !stall_held && sweep_done;

  // input stages
  logic         head0_valid;
  logic [511:0] head0_data;
  logic [6:0]   head0_bytes;
  logic [9:0]   head0_conn;
  logic         head0_cfg;
  logic         head0_control;
  logic         head0_bad;
  logic         head0_slot;
  logic [1:0]   queue0_valid;
  logic [19:0]  queue0_conn;
  logic         head0_pop;
  logic [1:0]   queue0_generation;
  logic [1:0]   queue0_all;
  logic [1:0]   queue0_push;
  logic [1:0]   queue0_behind;
  logic         head1_valid;
  logic [511:0] head1_data;
  logic [6:0]   head1_bytes;
  logic [9:0]   head1_conn;
  logic         head1_cfg;
  logic         head1_control;
  logic         head1_bad;
  logic         head1_slot;
  logic [1:0]   queue1_valid;
  logic [19:0]  queue1_conn;
  logic         head1_pop;
  logic [1:0]   queue1_generation;
  logic [1:0]   queue1_all;
  logic [1:0]   queue1_push;
  logic [1:0]   queue1_behind;
  logic         pin0_stay;
  logic [9:0]   pin0_conn;
  logic         pin1_stay;
  logic [9:0]   pin1_conn;
  logic         pin0_late;
  logic         pin1_late;
  logic [4:0]   arrived0;
  logic [4:0]   arrived1;

  rxe_parser_input #(
    .SECOND (1'b0)
  ) u_input0 (
    .clk              (clk),
    .rst_n            (unit_rst_n[0]),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .enable           (accept && number_room[0]),
    .rx_valid         (rx0_valid),
    .rx_ready         (rx0_ready),
    .rx_data          (rx0_data),
    .rx_bytes         (rx0_bytes),
    .rx_conn          (rx0_conn),
    .rx_cfg           (rx0_cfg),
    .head_valid       (head0_valid),
    .head_data        (head0_data),
    .head_bytes       (head0_bytes),
    .head_conn        (head0_conn),
    .head_cfg         (head0_cfg),
    .head_control     (head0_control),
    .head_bad         (head0_bad),
    .head_slot        (head0_slot),
    .queue_valid      (queue0_valid),
    .queue_conn       (queue0_conn),
    .queue_generation (queue0_generation),
    .queue_present    (queue0_all),
    .queue_push       (queue0_push),
    .queue_behind     (queue0_behind),
    .other_valid      (queue1_all),
    .other_conn       (queue1_conn),
    .other_generation (queue1_generation),
    .other_push       (queue1_push),
    .other_behind     (queue1_behind),
    .pin_stay         (pin0_stay),
    .pin_conn         (pin0_conn),
    .pin_late         (pin0_late),
    .other_pin_stay   (pin1_stay),
    .other_pin_conn   (pin1_conn),
    .other_pin_late   (pin1_late),
    .arrived          (arrived0),
    .pop              (head0_pop)
  );

  rxe_parser_input #(
    .SECOND (1'b1)
  ) u_input1 (
    .clk              (clk),
    .rst_n            (unit_rst_n[1]),
    .port_rst_n       (rst_n),
    .scan_en          (scan_en),
    .enable           (accept && number_room[1]),
    .rx_valid         (rx1_valid),
    .rx_ready         (rx1_ready),
    .rx_data          (rx1_data),
    .rx_bytes         (rx1_bytes),
    .rx_conn          (rx1_conn),
    .rx_cfg           (rx1_cfg),
    .head_valid       (head1_valid),
    .head_data        (head1_data),
    .head_bytes       (head1_bytes),
    .head_conn        (head1_conn),
    .head_cfg         (head1_cfg),
    .head_control     (head1_control),
    .head_bad         (head1_bad),
    .head_slot        (head1_slot),
    .queue_valid      (queue1_valid),
    .queue_conn       (queue1_conn),
    .queue_generation (queue1_generation),
    .queue_present    (queue1_all),
    .queue_push       (queue1_push),
    .queue_behind     (queue1_behind),
    .other_valid      (queue0_all),
    .other_conn       (queue0_conn),
    .other_generation (queue0_generation),
    .other_push       (queue0_push),
    .other_behind     (queue0_behind),
    .pin_stay         (pin1_stay),
    .pin_conn         (pin1_conn),
    .pin_late         (pin1_late),
    .other_pin_stay   (pin0_stay),
    .other_pin_conn   (pin0_conn),
    .other_pin_late   (pin0_late),
    .arrived          (arrived1),
    .pop              (head1_pop)
  );

  // port pipelines
  logic [1:0]   read_request;
  logic [9:0]   read_conn [2];
  logic [1:0]   read_grant;
  logic [63:0]  read_data [2];
  logic [1:0]   drain_request;
  logic [9:0]   drain_conn [2];
  logic [63:0]  drain_row [2];
  logic [1:0]   drain_grant;
  logic [9:0]   search_conn [2];
  logic [1:0]   search_active;
  logic [1:0]   cache_hit;
  logic [1:0]   hold;
  logic [63:0]  cache_row [2];
  logic [1:0]   cache_take;
  logic [1:0]   wb_hit;
  logic [63:0]  wb_row [2];
  logic [1:0]   wb_take;
  logic [1:0]   beat_push;
  logic [1:0]   beat_kind [2];
  logic [511:0] beat_data [2];
  logic [6:0]   beat_bytes [2];
  logic [9:0]   beat_tag [2];
  logic [9:0]   beat_conn [2];
  logic [1:0]   beat_verdict [2];
  logic [4:0]   beat_number [2];
  logic [4:0]   oldest [2];
  logic [1:0]   beat_space;
  logic [1:0]   request_push;
  logic [56:0]  request [2];
  logic [1:0]   request_space;
  logic [6:0]   events [2];

  rxe_parser_port u_port0 (
    .clk              (clk),
    .rst_n            (unit_rst_n[2]),
    .scan_en          (scan_en),
    .head_valid       (head0_valid),
    .head_data        (head0_data),
    .head_bytes       (head0_bytes),
    .head_conn        (head0_conn),
    .head_cfg         (head0_cfg),
    .head_control     (head0_control),
    .head_bad         (head0_bad),
    .head_slot        (head0_slot),
    .queue_valid      (queue0_valid),
    .queue_conn       (queue0_conn),
    .head_pop         (head0_pop),
    .read_request     (read_request[0]),
    .read_conn        (read_conn[0]),
    .read_grant       (read_grant[0]),
    .read_data        (read_data[0]),
    .drain_request    (drain_request[0]),
    .drain_conn       (drain_conn[0]),
    .drain_row        (drain_row[0]),
    .drain_grant      (drain_grant[0]),
    .peer_conn        (search_conn[1]),
    .peer_search      (search_active[1]),
    .peer_cache_hit   (cache_hit[0]),
    .peer_hold        (hold[0]),
    .peer_cache_row   (cache_row[0]),
    .peer_cache_take  (cache_take[1]),
    .peer_wb_hit      (wb_hit[0]),
    .peer_wb_row      (wb_row[0]),
    .peer_wb_take     (wb_take[1]),
    .search_conn      (search_conn[0]),
    .search_active    (search_active[0]),
    .other_cache_hit  (cache_hit[1]),
    .other_hold       (hold[1]),
    .other_cache_row  (cache_row[1]),
    .other_cache_take (cache_take[0]),
    .other_wb_hit     (wb_hit[1]),
    .other_wb_row     (wb_row[1]),
    .other_wb_take    (wb_take[0]),
    .beat_push        (beat_push[0]),
    .beat_kind        (beat_kind[0]),
    .beat_data        (beat_data[0]),
    .beat_bytes       (beat_bytes[0]),
    .beat_tag         (beat_tag[0]),
    .beat_conn        (beat_conn[0]),
    .beat_verdict     (beat_verdict[0]),
    .beat_number      (beat_number[0]),
    .beat_space       (beat_space[0]),
    .request_push     (request_push[0]),
    .request          (request[0]),
    .request_space    (request_space[0]),
    .events           (events[0]),
    .oldest           (oldest[0])
  );

  rxe_parser_port u_port1 (
    .clk              (clk),
    .rst_n            (unit_rst_n[3]),
    .scan_en          (scan_en),
    .head_valid       (head1_valid),
    .head_data        (head1_data),
    .head_bytes       (head1_bytes),
    .head_conn        (head1_conn),
    .head_cfg         (head1_cfg),
    .head_control     (head1_control),
    .head_bad         (head1_bad),
    .head_slot        (head1_slot),
    .queue_valid      (queue1_valid),
    .queue_conn       (queue1_conn),
    .head_pop         (head1_pop),
    .read_request     (read_request[1]),
    .read_conn        (read_conn[1]),
    .read_grant       (read_grant[1]),
    .read_data        (read_data[1]),
    .drain_request    (drain_request[1]),
    .drain_conn       (drain_conn[1]),
    .drain_row        (drain_row[1]),
    .drain_grant      (drain_grant[1]),
    .peer_conn        (search_conn[0]),
    .peer_search      (search_active[0]),
    .peer_cache_hit   (cache_hit[1]),
    .peer_hold        (hold[1]),
    .peer_cache_row   (cache_row[1]),
    .peer_cache_take  (cache_take[0]),
    .peer_wb_hit      (wb_hit[1]),
    .peer_wb_row      (wb_row[1]),
    .peer_wb_take     (wb_take[0]),
    .search_conn      (search_conn[1]),
    .search_active    (search_active[1]),
    .other_cache_hit  (cache_hit[0]),
    .other_hold       (hold[0]),
    .other_cache_row  (cache_row[0]),
    .other_cache_take (cache_take[1]),
    .other_wb_hit     (wb_hit[0]),
    .other_wb_row     (wb_row[0]),
    .other_wb_take    (wb_take[1]),
    .beat_push        (beat_push[1]),
    .beat_kind        (beat_kind[1]),
    .beat_data        (beat_data[1]),
    .beat_bytes       (beat_bytes[1]),
    .beat_tag         (beat_tag[1]),
    .beat_conn        (beat_conn[1]),
    .beat_verdict     (beat_verdict[1]),
    .beat_number      (beat_number[1]),
    .beat_space       (beat_space[1]),
    .request_push     (request_push[1]),
    .request          (request[1]),
    .request_space    (request_space[1]),
    .events           (events[1]),
    .oldest           (oldest[1])
  );

  // connection state banks
  rxe_parser_banks u_banks (
    .clk           (clk),
    .rst_n         (unit_rst_n[4]),
    .sweep_done    (sweep_done),
    .read_request  (read_request),
    .read_conn0    (read_conn[0]),
    .read_conn1    (read_conn[1]),
    .read_grant    (read_grant),
    .read_data0    (read_data[0]),
    .read_data1    (read_data[1]),
    .drain_request (drain_request),
    .drain_conn0   (drain_conn[0]),
    .drain_conn1   (drain_conn[1]),
    .drain_row0    (drain_row[0]),
    .drain_row1    (drain_row[1]),
    .drain_grant   (drain_grant)
  );

  // payload streams and credits
  rxe_parser_output u_output (
    .clk           (clk),
    .rst_n         (unit_rst_n[5]),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .crd_return    (crd_return),
    .beat0_push    (beat_push[0]),
    .beat0_kind    (beat_kind[0]),
    .beat0_data    (beat_data[0]),
    .beat0_bytes   (beat_bytes[0]),
    .beat0_tag     (beat_tag[0]),
    .beat0_conn    (beat_conn[0]),
    .beat0_verdict (beat_verdict[0]),
    .beat0_number  (beat_number[0]),
    .beat0_space   (beat_space[0]),
    .beat1_push    (beat_push[1]),
    .beat1_kind    (beat_kind[1]),
    .beat1_data    (beat_data[1]),
    .beat1_bytes   (beat_bytes[1]),
    .beat1_tag     (beat_tag[1]),
    .beat1_conn    (beat_conn[1]),
    .beat1_verdict (beat_verdict[1]),
    .beat1_number  (beat_number[1]),
    .beat1_space   (beat_space[1]),
    .load_mark     (load_mark),
    .load_slice    (load_slice),
    .arrived0      (arrived0),
    .arrived1      (arrived1),
    .port0_oldest  (oldest[0]),
    .port1_oldest  (oldest[1]),
    .load_fence    (load_fence),
    .number_room   (number_room),
    .pd0_valid     (pd0_valid),
    .pd0_kind      (pd0_kind),
    .pd0_data      (pd0_data),
    .pd0_bytes     (pd0_bytes),
    .pd0_slice     (pd0_slice),
    .pd0_slot      (pd0_slot),
    .pd0_conn      (pd0_conn),
    .pd0_verdict   (pd0_verdict),
    .pd1_valid     (pd1_valid),
    .pd1_kind      (pd1_kind),
    .pd1_data      (pd1_data),
    .pd1_bytes     (pd1_bytes),
    .pd1_slice     (pd1_slice),
    .pd1_slot      (pd1_slot),
    .pd1_conn      (pd1_conn),
    .pd1_verdict   (pd1_verdict)
  );

  // configuration requests and counter events
  rxe_parser_config u_config (
    .clk            (clk),
    .rst_n          (unit_rst_n[6]),
    .port_rst_n     (rst_n),
    .request0_push  (request_push[0]),
    .request0       (request[0]),
    .request0_space (request_space[0]),
    .request1_push  (request_push[1]),
    .request1       (request[1]),
    .request1_space (request_space[1]),
    .events0        (events[0]),
    .events1        (events[1]),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_tag        (cfg_tag),
    .cfg_event0     (cfg_event0),
    .cfg_event1     (cfg_event1)
  );

endmodule
