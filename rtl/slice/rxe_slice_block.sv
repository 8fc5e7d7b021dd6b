module rxe_slice_block (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              advance,

  input  logic                              op_valid,
  input  logic                              op_load,
  input  logic [1:0]                        op_kind,
  input  logic [8*rxe_pkg::SLICE_BYTES-1:0] op_data,
  input  logic [5:0]                        op_bytes,
  input  logic [7:0]                        op_slot,
  input  logic [9:0]                        op_conn,
  input  logic [1:0]                        op_verdict,
  input  logic                              op_entry,
  input  logic                              op_write_error,

  input  logic                              fill_valid,
  input  logic                              fill_entry,
  input  logic [126:0]                      fill_command,
  input  logic [63:16]                      fill_word,
  output logic [127:0]                      row_command [2],
  output logic [63:16]                      row_word [2],

  output logic                              stage_valid,
  output logic                              stage_entry,

  output logic                              next_valid,
  output logic                              next_entry,
  output logic [7:0]                        next_slot,
  output logic                              next_take,
  output logic                              next_reset,
  output logic [8*rxe_pkg::SLICE_BYTES-1:0] next_data,
  output logic [5:0]                        next_bytes,
  output logic [5:0]                        next_split,
  output logic                              next_block_end,
  output logic                              next_flush,
  output logic [6:0]                        next_total,
  output logic [4:0]                        next_lane,
  output logic [4:0]                        next_first_lane,
  output logic [42:0]                       next_beat,
  output logic                              next_guard_enable,
  output logic [15:0]                       next_application,
  output logic [31:0]                       next_reference,
  output logic                              next_marker,
  output logic [3:0]                        next_code,
  output logic [9:0]                        next_conn,
  output logic [15:0]                       next_blocks,

  output logic                              reject_valid,
  output logic [63:0]                       reject_word,
  input  logic                              reject_take
);

  localparam int BITS = 8 * rxe_pkg::SLICE_BYTES;

  // slot state of the two entries
  logic [47:0] address [2];
  logic [31:0] reference [2];
  logic [15:0] application [2];
  logic [15:0] blocks_left [2];
  logic        block_size [2];
  logic        guard_enable [2];
  logic        reference_enable [2];
  logic        application_enable [2];
  logic [9:0]  conn [2];
  logic        loaded [2];
  logic [11:0] block_offset [2];
  logic [31:0] data_offset [2];
  logic        digest_seen [2];
  logic        abort_seen [2];
  logic        pdu_open [2];

  // stage register
  logic            s2_valid;
  logic            s2_load;
  logic [1:0]      s2_kind;
  logic [BITS-1:0] s2_data;
  logic [5:0]      s2_bytes;
  logic [5:0]      s2_sum_bytes [2];
  logic [7:0]      s2_slot;
  logic [9:0]      s2_conn;
  logic [1:0]      s2_verdict;
  logic            s2_entry;
  logic            s2_write_error;
  logic            s2_clock;

  rxe_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (advance & op_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clock)
  );

  always_ff @(posedge s2_clock) begin
    s2_load <= op_load;
    s2_kind <= op_kind;
    s2_data <= op_data;
    s2_bytes <= op_bytes;
    s2_sum_bytes[0] <= op_bytes;
    s2_sum_bytes[1] <= op_bytes;
    s2_slot <= op_slot;
    s2_conn <= op_conn;
    s2_verdict <= op_verdict;
    s2_entry <= op_entry;
    s2_write_error <= op_write_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= op_valid;
    end
  end

  assign stage_valid = s2_valid;
  assign stage_entry = s2_entry;

  // current entry
  logic [47:0] current_address;
  logic [31:0] current_reference;
  logic [15:0] current_application;
  logic        current_block_size;
  logic        current_guard_enable;
  logic        current_reference_enable;
  logic        current_application_enable;
  logic [9:0]  current_conn;
  logic        current_loaded;
  logic [11:0] current_block_offset;
  logic [31:0] current_data_offset;
  logic        current_digest;
  logic        current_abort;
  logic        current_pdu_open;

  assign current_address = address[s2_entry];
  assign current_reference = reference[s2_entry];
  assign current_application = application[s2_entry];
  assign current_block_size = block_size[s2_entry];
  assign current_guard_enable = guard_enable[s2_entry];
  assign current_reference_enable = reference_enable[s2_entry];
  assign current_application_enable = application_enable[s2_entry];
  assign current_conn = conn[s2_entry];
  assign current_loaded = loaded[s2_entry];
  assign current_block_offset = block_offset[s2_entry];
  assign current_data_offset = data_offset[s2_entry];
  assign current_digest = digest_seen[s2_entry];
  assign current_abort = abort_seen[s2_entry];
  assign current_pdu_open = pdu_open[s2_entry];

  // The decisions are made for both entries and selected late, because the entry
  // select has a large fanout.
  logic        entry_conn_match [2];
  logic        entry_block_end [2];
  logic [5:0]  entry_split [2];
  logic        entry_data_done [2];
  logic        entry_last_block [2];

  // beat checks
  logic is_load;
  logic is_lone;
  logic is_payload;
  logic is_offset;
  logic is_verdict;
  logic conn_match;
  logic pdu_start;
  logic own_pdu;
  logic accept;
  logic write_stop;
  logic ended_pdu;
  logic reject;

  // a command operation with a nonzero kind is a beat B that came without its beat A
  assign is_load = s2_load & (s2_kind == rxe_pkg::KIND_PAYLOAD);
  assign is_lone = s2_load & ~is_load;
  assign is_payload = ~s2_load & (s2_kind == rxe_pkg::KIND_PAYLOAD);
  assign is_offset = ~s2_load & (s2_kind == rxe_pkg::KIND_OFFSET);
  assign is_verdict = ~s2_load & (s2_kind == rxe_pkg::KIND_VERDICT);
  assign conn_match = entry_conn_match[s2_entry];

  // A PDU is judged once, at its first offset beat, which is the one that carries header
  // byte 12. Only a PDU taken there is open in the slot, and a load closes it, so every
  // other beat of the slot belongs to a rejected PDU.
  assign pdu_start = is_offset & s2_data[32];
  assign own_pdu = conn_match & current_pdu_open;
  assign accept = (is_payload | is_offset | is_verdict) & current_loaded & (own_pdu | (pdu_start & conn_match));
  assign write_stop = accept & s2_write_error;
  assign ended_pdu = ~current_loaded & own_pdu;
  assign reject = is_verdict & ~own_pdu;

  // block split

  for (genvar entry = 0; entry < 2; entry++) begin : g_decide
    logic near_end;

    assign entry_conn_match[entry] = (s2_conn == conn[entry]);
    assign entry_split[entry] = 6'd0 - block_offset[entry][5:0];

    // a block can only end in this beat from its last 32 bytes on, so a short compare decides
    assign near_end = block_size[entry] ? (block_offset[entry][11:5] == 7'h7F) : (block_offset[entry][8:5] == 4'hF);
    assign entry_block_end[entry] = near_end & (entry_split[entry] <= s2_bytes);
    assign entry_data_done[entry] = (blocks_left[entry] == 16'd0);
    assign entry_last_block[entry] = (blocks_left[entry] == 16'd1);
  end

  logic [11:0] block_sum;
  logic        block_end;
  logic [5:0]  split;
  logic        data_done;
  logic        last_block;
  logic        take;
  logic        flush;
  logic        drain;
  logic        excess;
  logic [11:0] offset_after;
  logic [6:0]  total;
  logic [6:0]  total_plain;
  logic [6:0]  total_block;
  logic [6:0]  total_last;
  logic [15:0] blocks_done;
  logic [31:0] reference_next [2];
  logic [15:0] blocks_next [2];
  logic        first_beat;

  // a block can only end in this beat from its last 32 bytes on, so a short sum decides
  assign block_sum = current_block_offset + {6'd0, s2_bytes};
  assign block_end = is_payload & entry_block_end[s2_entry];
  assign split = entry_split[s2_entry];
  assign data_done = entry_data_done[s2_entry];
  assign last_block = entry_last_block[s2_entry];
  assign take = is_payload & accept & ~write_stop & ~data_done;
  assign flush = take & last_block & block_end;
  assign offset_after = current_block_size ? block_sum : {3'd0, block_sum[8:0]};
  assign excess = is_payload & accept & ~write_stop & (data_done | (flush & (offset_after != 12'd0)));
  assign total_plain = {2'b00, current_address[4:0]} + {1'b0, s2_bytes};
  assign total_block = total_plain + 7'd8;
  assign total_last = {2'b00, current_address[4:0]} + {1'b0, split} + 7'd8;
  assign total = ~take ? {2'b00, current_address[4:0]} : (~block_end ? total_plain : (last_block ? total_last : total_block));

  // only the beat that completes the last block moves the count of whole blocks
  assign blocks_done = current_block_size ? current_data_offset[27:12] : current_data_offset[24:9];

  // the first destination beat of a command starts at the buffer's own lane
  assign first_beat = (current_data_offset[31:5] == 27'd0) & (current_data_offset[4:0] <= current_address[4:0]);

  // data offset bytes
  logic offset_mismatch;
  logic offset_error;

  always_comb begin
    offset_mismatch = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (s2_data[32+lane] && (s2_data[8*lane+:8] != current_data_offset[8*lane+:8])) begin
        offset_mismatch = 1'b1;
      end
    end
  end

  assign offset_error = is_offset & accept & ~write_stop & offset_mismatch;

  // verdicts and command end
  logic verdict_taken;
  logic digest_next;
  logic abort_next;
  logic abort_end;
  logic complete;
  logic lone_end;
  logic lone_idle;
  logic finish;
  logic [3:0] code;

  assign verdict_taken = is_verdict & accept;
  assign digest_next = current_digest | (verdict_taken & (s2_verdict == rxe_pkg::VERDICT_DIGEST));
  assign abort_next = current_abort | (verdict_taken & (s2_verdict == rxe_pkg::VERDICT_ABORT));

  // an abort closes the connection, so the rest of the command's data cannot come
  assign abort_end = verdict_taken & ~write_stop & (s2_verdict == rxe_pkg::VERDICT_ABORT);
  assign complete = verdict_taken & ~write_stop & data_done;
  assign lone_end = is_lone & current_loaded;
  assign lone_idle = is_lone & ~current_loaded;
  assign finish = write_stop | lone_end | offset_error | excess | abort_end | complete;

  // a command that ends early still writes the bytes parked for its unfinished beat
  assign drain = finish & ~data_done & (current_address[4:0] != 5'd0) & (current_data_offset != 32'd0);

  // a write error found by an earlier burst ends the command at its next beat
  always_comb begin
    if (write_stop) begin
      code = rxe_pkg::CODE_WRITE_ERROR;
    end else if (lone_end) begin
      code = rxe_pkg::CODE_COMMAND_ERROR;
    end else if (offset_error) begin
      code = rxe_pkg::CODE_OFFSET_ERROR;
    end else if (excess) begin
      code = rxe_pkg::CODE_LENGTH_ERROR;
    end else if (abort_next) begin
      code = rxe_pkg::CODE_ABORTED;
    end else if (digest_next) begin
      code = rxe_pkg::CODE_DIGEST_ERROR;
    end else begin
      code = rxe_pkg::CODE_GOOD;
    end
  end

  // next stage
  assign next_valid = s2_valid;
  assign next_entry = s2_entry;
  assign next_slot = s2_slot;
  assign next_take = take | drain;
  assign next_reset = is_load;
  assign next_data = s2_data;
  assign next_bytes = s2_bytes;
  assign next_split = block_end ? split : s2_bytes;
  assign next_block_end = block_end & take;
  assign next_flush = flush | drain;
  assign next_total = total;
  assign next_lane = current_address[4:0];
  assign next_first_lane = first_beat ? current_address[4:0] - current_data_offset[4:0] : 5'd0;
  assign next_beat = current_address[47:5];
  assign next_guard_enable = current_guard_enable;
  assign next_application = current_application_enable ? current_application : 16'hFFFF;
  assign next_reference = current_reference_enable ? current_reference : 32'hFFFF_FFFF;
  assign next_marker = finish;
  assign next_code = code;
  assign next_conn = current_conn;
  assign next_blocks = flush ? blocks_done + 16'd1 : blocks_done;

  // entry update
  logic       update;
  logic [1:0] entry_clock;

  assign update = advance & s2_valid;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic mine;
    logic write;
    logic [47:0] address_q;
    logic [31:0] reference_q;
    logic [15:0] application_q;
    logic [15:0] blocks_left_q;
    logic        block_size_q;
    logic        guard_enable_q;
    logic        reference_enable_q;
    logic        application_enable_q;
    logic [9:0]  conn_q;
    logic        loaded_q;
    logic [11:0] block_offset_q;
    logic [31:0] data_offset_q;
    logic        digest_seen_q;
    logic        abort_seen_q;
    logic        pdu_open_q;
    logic [7:0]  address_plain;
    logic [7:0]  address_block;
    logic [7:0]  address_last;
    logic [7:0]  address_low;
    logic [47:7] address_high;
    logic [6:0]  data_plain;
    logic [6:0]  data_last;
    logic [6:0]  data_low;
    logic [31:6] data_high;
    logic [6:0]  block_low;
    logic [11:6] block_high;
    logic [11:0] own_block_sum;
    logic [47:0] own_address_next;
    logic [31:0] own_data_next;

    assign mine = update & (s2_entry == 1'(entry));

    // A written entry is the selected one, so its update reads its own registers and
    // its own copy of the byte count. Each sum adds a step of at most 40 to its low
    // bits, and the carry selects the upper bits or their increment. The low parts are
    // wide enough that two carries are at least two beats apart, and no beat follows a
    // fill in the next cycle, so each increment is taken from a register that follows
    // the upper bits a cycle behind. A load sets the address increment from the command
    // word, because a waiting beat can follow it at once.
    always_ff @(posedge clk) begin
      if (mine & is_load) begin
        address_high <= s2_data[47:7] + 41'd1;
      end else begin
        address_high <= address_q[47:7] + 41'd1;
      end
      data_high <= data_offset_q[31:6] + 26'd1;
    end

    // the low sums of every case come ahead of the late block end, which only selects
    assign address_plain = {1'b0, address_q[6:0]} + {2'b00, s2_sum_bytes[entry]};
    assign address_block = {1'b0, address_q[6:0]} + {2'b00, s2_sum_bytes[entry]} + 8'd8;
    assign address_last = {1'b0, address_q[6:0]} + {2'b00, entry_split[entry]} + 8'd8;
    assign address_low = ~block_end ? address_plain : (last_block ? address_last : address_block);
    assign own_address_next = {address_low[7] ? address_high : address_q[47:7], address_low[6:0]};

    assign data_plain = {1'b0, data_offset_q[5:0]} + {1'b0, s2_sum_bytes[entry]};
    assign data_last = {1'b0, data_offset_q[5:0]} + {1'b0, entry_split[entry]};
    assign data_low = flush ? data_last : data_plain;
    assign own_data_next = {data_low[6] ? data_high : data_offset_q[31:6], data_low[5:0]};

    assign block_low = {1'b0, block_offset_q[5:0]} + {1'b0, s2_sum_bytes[entry]};
    assign block_high = block_offset_q[11:6] + 6'd1;
    assign own_block_sum = {block_low[6] ? block_high : block_offset_q[11:6], block_low[5:0]};
    assign write = mine | (fill_valid & (fill_entry == 1'(entry)));

    rxe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      if (!mine) begin
        address_q <= fill_command[47:0];
        reference_q <= fill_command[79:48];
        application_q <= fill_command[95:80];
        blocks_left_q <= fill_command[111:96];
        block_size_q <= fill_command[112];
        guard_enable_q <= fill_command[113];
        reference_enable_q <= fill_command[114];
        application_enable_q <= fill_command[115];
        conn_q <= fill_command[125:116];
        loaded_q <= fill_command[126];
        block_offset_q <= fill_word[27:16];
        data_offset_q <= fill_word[59:28];
        digest_seen_q <= fill_word[60];
        abort_seen_q <= fill_word[61];
        pdu_open_q <= fill_word[62];
      end else if (is_load) begin
        address_q <= s2_data[47:0];
        reference_q <= s2_data[79:48];
        application_q <= s2_data[95:80];
        blocks_left_q <= s2_data[111:96];
        block_size_q <= s2_data[112];
        guard_enable_q <= s2_data[113];
        reference_enable_q <= s2_data[114];
        application_enable_q <= s2_data[115];
        conn_q <= s2_conn;
        loaded_q <= 1'b1;
        block_offset_q <= 12'd0;
        data_offset_q <= 32'd0;
        digest_seen_q <= 1'b0;
        abort_seen_q <= 1'b0;
        pdu_open_q <= 1'b0;
      end else begin
        if (take) begin
          address_q <= own_address_next;
          if (block_end) begin
            reference_q <= reference_next[entry];
            blocks_left_q <= blocks_next[entry];
          end
          block_offset_q <= block_size_q ? own_block_sum : {3'd0, own_block_sum[8:0]};
          data_offset_q <= own_data_next;
        end
        if (finish) begin
          loaded_q <= 1'b0;
        end
        if (accept & is_offset) begin
          pdu_open_q <= 1'b1;
        end else if (own_pdu & is_verdict) begin
          pdu_open_q <= 1'b0;
        end
        digest_seen_q <= digest_next;
        abort_seen_q <= abort_next;
      end
    end

    assign address[entry] = address_q;
    assign reference[entry] = reference_q;
    assign application[entry] = application_q;
    assign blocks_left[entry] = blocks_left_q;
    assign block_size[entry] = block_size_q;
    assign guard_enable[entry] = guard_enable_q;
    assign reference_enable[entry] = reference_enable_q;
    assign application_enable[entry] = application_enable_q;
    assign conn[entry] = conn_q;
    assign loaded[entry] = loaded_q;
    assign block_offset[entry] = block_offset_q;
    assign data_offset[entry] = data_offset_q;
    assign digest_seen[entry] = digest_seen_q;
    assign abort_seen[entry] = abort_seen_q;
    assign pdu_open[entry] = pdu_open_q;

    // counts step ahead of the entry select
    // The tag and the count step at most once a block, and never in the cycle after a
    // fill or a load, so their steps are taken from registers that follow them a cycle
    // behind.
    always_ff @(posedge clk) begin
      reference_next[entry] <= reference_q + 32'd1;
      blocks_next[entry] <= blocks_left_q - 16'd1;
    end


    assign row_command[entry] = {1'b0, loaded_q, conn_q, application_enable_q,
                                 reference_enable_q, guard_enable_q, block_size_q,
                                 blocks_left_q, application_q, reference_q,
                                 address_q};
    assign row_word[entry] = {1'b0, pdu_open_q, abort_seen_q, digest_seen_q,
                              data_offset_q, block_offset_q};
  end

  // reject words, and the word of a lone beat B for an idle slot, wait here for the status queue
  always_ff @(posedge clk) begin
    if (update & lone_idle) begin
      reject_word <= {rxe_pkg::STATUS_COMPLETION, 4'd0, s2_slot, 6'd0, s2_conn, 12'd0,
                      rxe_pkg::CODE_COMMAND_ERROR, 16'd0};
    end else if (update & reject) begin
      reject_word <= {rxe_pkg::STATUS_REJECT, 4'd0, s2_slot, 6'd0, s2_conn, 12'd0,
                      (current_loaded & ~conn_match) ? rxe_pkg::REJECT_CONN_MISMATCH : rxe_pkg::REJECT_SLOT_IDLE,
                      16'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reject_valid <= 1'b0;
    end else if (update & (reject | lone_idle)) begin
      reject_valid <= 1'b1;
    end else if (reject_take) begin
      reject_valid <= 1'b0;
    end
  end

endmodule
