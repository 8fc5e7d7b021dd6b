module rxe_slice (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [7:0]                        scan_in,
  output logic [7:0]                        scan_out,
  input  logic                              stall,

  input  logic                              in_valid,
  output logic                              in_ready,
  input  logic [1:0]                        in_kind,
  input  logic [8*rxe_pkg::SLICE_BYTES-1:0] in_data,
  input  logic [5:0]                        in_bytes,
  input  logic [7:0]                        in_slot,
  input  logic [9:0]                        in_conn,
  input  logic [1:0]                        in_verdict,

  input  logic                              cmd_valid,
  output logic                              cmd_ready,
  input  logic [127:0]                      cmd_data,

  output logic                              sts_valid,
  input  logic                              sts_ready,
  output logic [63:0]                       sts_data,

  output logic                              axi_awvalid,
  input  logic                              axi_awready,
  output logic [47:0]                       axi_awaddr,
  output logic [7:0]                        axi_awlen,
  output logic [2:0]                        axi_awsize,
  output logic [1:0]                        axi_awburst,
  output logic                              axi_wvalid,
  input  logic                              axi_wready,
  output logic [255:0]                      axi_wdata,
  output logic [31:0]                       axi_wstrb,
  output logic                              axi_wlast,
  input  logic                              axi_bvalid,
  output logic                              axi_bready,
  input  logic [1:0]                        axi_bresp
);

  localparam int BITS = 8 * rxe_pkg::SLICE_BYTES;

  assign scan_out = 8'd0;

  // reset and stall are registered at their pins like every other port
  logic reset_held;
  logic stall_held;

  always_ff @(posedge clk) begin
    reset_held <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_held) begin
      stall_held <= 1'b0;
    end else begin
      stall_held <= stall;
    end
  end

  logic open;
  logic advance;
  logic advance_ready;

  // input stage
  logic            beat_valid;
  logic [1:0]      beat_kind;
  logic [BITS-1:0] beat_data;
  logic [5:0]      beat_bytes;
  logic [7:0]      beat_slot;
  logic [9:0]      beat_conn;
  logic [1:0]      beat_verdict;
  logic            beat_take;

  rxe_slice_input u_input (
    .clk          (clk),
    .rst_n        (reset_held),
    .scan_en      (scan_en),
    .open         (open),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_kind      (in_kind),
    .in_data      (in_data),
    .in_bytes     (in_bytes),
    .in_slot      (in_slot),
    .in_conn      (in_conn),
    .in_verdict   (in_verdict),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .beat_bytes   (beat_bytes),
    .beat_slot    (beat_slot),
    .beat_conn    (beat_conn),
    .beat_verdict (beat_verdict),
    .beat_take    (beat_take)
  );

  // command load
  logic         load_valid;
  logic [7:0]   load_slot;
  logic [47:0]  load_address;
  logic [31:0]  load_reference;
  logic [15:0]  load_application;
  logic [15:0]  load_blocks;
  logic         load_block_size;
  logic [2:0]   load_enables;
  logic [9:0]   load_conn;
  logic         load_lone;
  logic         load_take;

  rxe_slice_command u_command (
    .clk              (clk),
    .rst_n            (reset_held),
    .scan_en          (scan_en),
    .open             (open),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .load_valid       (load_valid),
    .load_lone        (load_lone),
    .load_slot        (load_slot),
    .load_address     (load_address),
    .load_reference   (load_reference),
    .load_application (load_application),
    .load_blocks      (load_blocks),
    .load_block_size  (load_block_size),
    .load_enables     (load_enables),
    .load_conn        (load_conn),
    .load_take        (load_take)
  );

  // slot context
  logic            op_valid;
  logic            op_load;
  logic [1:0]      op_kind;
  logic [BITS-1:0] op_data;
  logic [5:0]      op_bytes;
  logic [7:0]      op_slot;
  logic [9:0]      op_conn;
  logic [1:0]      op_verdict;
  logic            op_entry;
  logic            op_write_error;
  logic [255:0]    write_error;
  logic [255:0]    ending;
  logic            clear_valid;
  logic [7:0]      clear_slot;
  logic [6:0]      stage_valid;
  logic [6:0]      stage_entry;
  logic            fill_valid;
  logic            fill_entry;
  logic [127:0]    fill_command;
  logic [63:0]     fill_word;
  logic [255:0]    fill_park;
  logic [127:0]    row_command [2];
  logic [63:16]    row_state [2];
  logic [15:0]     row_guard [2];
  logic [63:0]     row_word [2];
  logic [255:0]    row_park [2];

  assign row_word[0] = {row_state[0], row_guard[0]};
  assign row_word[1] = {row_state[1], row_guard[1]};

  rxe_slice_context u_context (
    .clk              (clk),
    .rst_n            (reset_held),
    .scan_en          (scan_en),
    .open             (open),
    .advance          (advance),
    .beat_valid       (beat_valid),
    .beat_kind        (beat_kind),
    .beat_data        (beat_data),
    .beat_bytes       (beat_bytes),
    .beat_slot        (beat_slot),
    .beat_conn        (beat_conn),
    .beat_verdict     (beat_verdict),
    .beat_take        (beat_take),
    .load_valid       (load_valid),
    .load_lone        (load_lone),
    .load_slot        (load_slot),
    .load_address     (load_address),
    .load_reference   (load_reference),
    .load_application (load_application),
    .load_blocks      (load_blocks),
    .load_block_size  (load_block_size),
    .load_enables     (load_enables),
    .load_conn        (load_conn),
    .load_take        (load_take),
    .op_valid         (op_valid),
    .op_load          (op_load),
    .op_kind          (op_kind),
    .op_data          (op_data),
    .op_bytes         (op_bytes),
    .op_slot          (op_slot),
    .op_conn          (op_conn),
    .op_verdict       (op_verdict),
    .op_entry         (op_entry),
    .op_write_error   (op_write_error),
    .write_error      (write_error),
    .ending           (ending),
    .clear_valid      (clear_valid),
    .clear_slot       (clear_slot),
    .stage_valid      (stage_valid),
    .stage_entry      (stage_entry),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_command     (fill_command),
    .fill_word        (fill_word),
    .fill_park        (fill_park),
    .row_command      (row_command),
    .row_word         (row_word),
    .row_park         (row_park)
  );

  // block offsets and checks
  logic            block_valid;
  logic            block_entry;
  logic [7:0]      block_slot;
  logic            block_take;
  logic            block_reset;
  logic [BITS-1:0] block_data;
  logic [5:0]      block_bytes;
  logic [5:0]      block_split;
  logic            block_end;
  logic            block_flush;
  logic [6:0]      block_total;
  logic [4:0]      block_lane;
  logic [4:0]      block_first_lane;
  logic [42:0]     block_beat;
  logic            block_guard_enable;
  logic [15:0]     block_application;
  logic [31:0]     block_reference;
  logic            block_marker;
  logic [3:0]      block_code;
  logic [9:0]      block_conn;
  logic [15:0]     block_blocks;
  logic            reject_valid;
  logic [63:0]     reject_word;
  logic            reject_take;

  rxe_slice_block u_block (
    .clk               (clk),
    .rst_n             (reset_held),
    .scan_en           (scan_en),
    .advance           (advance),
    .op_valid          (op_valid),
    .op_load           (op_load),
    .op_kind           (op_kind),
    .op_data           (op_data),
    .op_bytes          (op_bytes),
    .op_slot           (op_slot),
    .op_conn           (op_conn),
    .op_verdict        (op_verdict),
    .op_entry          (op_entry),
    .op_write_error    (op_write_error),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_command      (fill_command[126:0]),
    .fill_word         (fill_word[63:16]),
    .row_command       (row_command),
    .row_word          (row_state),
    .stage_valid       (stage_valid[0]),
    .stage_entry       (stage_entry[0]),
    .next_valid        (block_valid),
    .next_entry        (block_entry),
    .next_slot         (block_slot),
    .next_take         (block_take),
    .next_reset        (block_reset),
    .next_data         (block_data),
    .next_bytes        (block_bytes),
    .next_split        (block_split),
    .next_block_end    (block_end),
    .next_flush        (block_flush),
    .next_total        (block_total),
    .next_lane         (block_lane),
    .next_first_lane   (block_first_lane),
    .next_beat         (block_beat),
    .next_guard_enable (block_guard_enable),
    .next_application  (block_application),
    .next_reference    (block_reference),
    .next_marker       (block_marker),
    .next_code         (block_code),
    .next_conn         (block_conn),
    .next_blocks       (block_blocks),
    .reject_valid      (reject_valid),
    .reject_word       (reject_word),
    .reject_take       (reject_take)
  );

  // a command ends in the block stage, and its slot counts as ending until its completion is picked
  logic end_valid;

  assign end_valid = advance & block_valid & block_marker;

  // guard CRC and protection field
  logic            guard_valid;
  logic            guard_entry;
  logic [7:0]      guard_slot;
  logic            guard_stale;
  logic            guard_take;
  logic [BITS-1:0] guard_data;
  logic [5:0]      guard_split;
  logic            guard_block_end;
  logic            guard_flush;
  logic [6:0]      guard_total;
  logic [4:0]      guard_lane;
  logic [4:0]      guard_first_lane;
  logic [42:0]     guard_beat;
  logic [63:0]     guard_protection;
  logic            guard_marker;
  logic [3:0]      guard_code;
  logic [9:0]      guard_conn;
  logic [15:0]     guard_blocks;

  rxe_slice_guard u_guard (
    .clk             (clk),
    .rst_n           (reset_held),
    .scan_en         (scan_en),
    .advance         (advance),
    .clear_valid     (clear_valid),
    .clear_entry     (op_entry),
    .in_valid        (block_valid),
    .in_entry        (block_entry),
    .in_slot         (block_slot),
    .in_take         (block_take),
    .in_reset        (block_reset),
    .in_data         (block_data),
    .in_bytes        (block_bytes),
    .in_split        (block_split),
    .in_block_end    (block_end),
    .in_flush        (block_flush),
    .in_total        (block_total),
    .in_lane         (block_lane),
    .in_first_lane   (block_first_lane),
    .in_beat         (block_beat),
    .in_guard_enable (block_guard_enable),
    .in_application  (block_application),
    .in_reference    (block_reference),
    .in_marker       (block_marker),
    .in_code         (block_code),
    .in_conn         (block_conn),
    .in_blocks       (block_blocks),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_guard      (fill_word[15:0]),
    .row_guard       (row_guard),
    .stage_valid     (stage_valid[3:1]),
    .stage_entry     (stage_entry[3:1]),
    .next_valid      (guard_valid),
    .next_entry      (guard_entry),
    .next_slot       (guard_slot),
    .next_stale      (guard_stale),
    .next_take       (guard_take),
    .next_data       (guard_data),
    .next_split      (guard_split),
    .next_block_end  (guard_block_end),
    .next_flush      (guard_flush),
    .next_total      (guard_total),
    .next_lane       (guard_lane),
    .next_first_lane (guard_first_lane),
    .next_beat       (guard_beat),
    .next_protection (guard_protection),
    .next_marker     (guard_marker),
    .next_code       (guard_code),
    .next_conn       (guard_conn),
    .next_blocks     (guard_blocks)
  );

  // protection field insertion
  logic              insert_valid;
  logic              insert_entry;
  logic [7:0]        insert_slot;
  logic              insert_stale;
  logic              insert_take;
  logic [BITS+63:0]  insert_chunk;
  logic              insert_flush;
  logic [6:0]        insert_total;
  logic              insert_push;
  logic              insert_carry;
  logic              insert_full;
  logic [31:0]       insert_parked;
  logic [4:0]        insert_lane;
  logic [4:0]        insert_first_lane;
  logic [42:0]       insert_beat;
  logic              insert_marker;
  logic [3:0]        insert_code;
  logic [9:0]        insert_conn;
  logic [15:0]       insert_blocks;

  rxe_slice_insert u_insert (
    .clk             (clk),
    .rst_n           (reset_held),
    .scan_en         (scan_en),
    .advance         (advance),
    .clear_valid     (clear_valid),
    .clear_entry     (op_entry),
    .in_valid        (guard_valid),
    .in_entry        (guard_entry),
    .in_slot         (guard_slot),
    .in_stale        (guard_stale),
    .in_take         (guard_take),
    .in_data         (guard_data),
    .in_split        (guard_split),
    .in_block_end    (guard_block_end),
    .in_flush        (guard_flush),
    .in_total        (guard_total),
    .in_lane         (guard_lane),
    .in_first_lane   (guard_first_lane),
    .in_beat         (guard_beat),
    .in_protection   (guard_protection),
    .in_marker       (guard_marker),
    .in_code         (guard_code),
    .in_conn         (guard_conn),
    .in_blocks       (guard_blocks),
    .stage_valid     (stage_valid[4]),
    .stage_entry     (stage_entry[4]),
    .next_valid      (insert_valid),
    .next_entry      (insert_entry),
    .next_slot       (insert_slot),
    .next_stale      (insert_stale),
    .next_take       (insert_take),
    .next_chunk      (insert_chunk),
    .next_flush      (insert_flush),
    .next_total      (insert_total),
    .next_push       (insert_push),
    .next_carry      (insert_carry),
    .next_full       (insert_full),
    .next_parked     (insert_parked),
    .next_lane       (insert_lane),
    .next_first_lane (insert_first_lane),
    .next_beat       (insert_beat),
    .next_marker     (insert_marker),
    .next_code       (insert_code),
    .next_conn       (insert_conn),
    .next_blocks     (insert_blocks)
  );

  // destination rotator and park
  logic         push_room;
  logic         push_valid;
  logic [255:0] push_data;
  logic [255:0] push_data_copy;
  logic [31:0]  push_strobe;
  logic [42:0]  push_beat;
  logic [7:0]   push_slot;
  logic         push_stale;
  logic         push_last;
  logic         marker_room;
  logic         marker_valid;
  logic [7:0]   marker_slot;
  logic [9:0]   marker_conn;
  logic [3:0]   marker_code;
  logic [15:0]  marker_blocks;

  rxe_slice_dest u_dest (
    .clk             (clk),
    .rst_n           (reset_held),
    .scan_en         (scan_en),
    .advance         (advance),
    .advance_ready   (advance_ready),
    .clear_valid     (clear_valid),
    .clear_entry     (op_entry),
    .in_valid        (insert_valid),
    .in_entry        (insert_entry),
    .in_slot         (insert_slot),
    .in_stale        (insert_stale),
    .in_take         (insert_take),
    .in_chunk        (insert_chunk),
    .in_flush        (insert_flush),
    .in_total        (insert_total),
    .in_push         (insert_push),
    .in_carry        (insert_carry),
    .in_full         (insert_full),
    .in_parked       (insert_parked),
    .in_lane         (insert_lane),
    .in_first_lane   (insert_first_lane),
    .in_beat         (insert_beat),
    .in_marker       (insert_marker),
    .in_code         (insert_code),
    .in_conn         (insert_conn),
    .in_blocks       (insert_blocks),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_park       (fill_park),
    .row_park        (row_park),
    .stage_valid     (stage_valid[6:5]),
    .stage_entry     (stage_entry[6:5]),
    .push_room       (push_room),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .push_data_copy  (push_data_copy),
    .push_strobe     (push_strobe),
    .push_beat       (push_beat),
    .push_slot       (push_slot),
    .push_stale      (push_stale),
    .push_last       (push_last),
    .marker_room     (marker_room),
    .marker_valid    (marker_valid),
    .marker_slot     (marker_slot),
    .marker_conn     (marker_conn),
    .marker_code     (marker_code),
    .marker_blocks   (marker_blocks)
  );

  // the whole slot pipeline moves together
  assign advance = advance_ready & ~reject_valid;

  // write master
  logic        completion_valid;
  logic [63:0] completion_word;
  logic        completion_take;

  rxe_slice_axi u_axi (
    .clk              (clk),
    .rst_n            (reset_held),
    .scan_en          (scan_en),
    .open             (open),
    .stall            (stall_held),
    .push_room        (push_room),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_data_copy   (push_data_copy),
    .push_strobe      (push_strobe),
    .push_beat        (push_beat),
    .push_slot        (push_slot),
    .push_stale       (push_stale),
    .push_last        (push_last),
    .marker_room      (marker_room),
    .marker_valid     (marker_valid),
    .marker_slot      (marker_slot),
    .marker_conn      (marker_conn),
    .marker_code      (marker_code),
    .marker_blocks    (marker_blocks),
    .write_error      (write_error),
    .ending           (ending),
    .clear_valid      (clear_valid),
    .clear_slot       (clear_slot),
    .end_valid        (end_valid),
    .end_slot         (block_slot),
    .completion_valid (completion_valid),
    .completion_word  (completion_word),
    .completion_take  (completion_take),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp)
  );

  // status words
  rxe_slice_status u_status (
    .clk              (clk),
    .rst_n            (reset_held),
    .scan_en          (scan_en),
    .completion_valid (completion_valid),
    .completion_word  (completion_word),
    .completion_take  (completion_take),
    .reject_valid     (reject_valid),
    .reject_word      (reject_word),
    .reject_take      (reject_take),
    .sts_valid        (sts_valid),
    .sts_ready        (sts_ready),
    .sts_data         (sts_data)
  );

endmodule
