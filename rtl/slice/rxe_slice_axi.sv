module rxe_slice_axi #(
  parameter int BUFFER_BEATS = 20,
  parameter int QUEUE_DEPTH = 4,
  parameter int LENGTH_DEPTH = 8,
  parameter int TRACK_DEPTH = 16,
  parameter int MARKER_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic         stall,

  output logic         push_room,
  input  logic         push_valid,
  input  logic [255:0] push_data,
  input  logic [255:0] push_data_copy,
  input  logic [31:0]  push_strobe,
  input  logic [42:0]  push_beat,
  input  logic [7:0]   push_slot,
  input  logic         push_stale,
  input  logic         push_last,

  output logic         marker_room,
  input  logic         marker_valid,
  input  logic [7:0]   marker_slot,
  input  logic [9:0]   marker_conn,
  input  logic [3:0]   marker_code,
  input  logic [15:0]  marker_blocks,

  output logic [255:0] write_error,
  output logic [255:0] ending,
  input  logic         clear_valid,
  input  logic [7:0]   clear_slot,
  input  logic         end_valid,
  input  logic [7:0]   end_slot,

  output logic         completion_valid,
  output logic [63:0]  completion_word,
  input  logic         completion_take,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  localparam int BUFFER_BITS = $clog2(BUFFER_BEATS);
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int LENGTH_BITS = $clog2(LENGTH_DEPTH);
  localparam int TRACK_BITS = $clog2(TRACK_DEPTH);
  localparam int MARKER_BITS = $clog2(MARKER_DEPTH);

  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  // write data buffer
  logic [255:0]           buffer_data [BUFFER_BEATS];
  logic [31:0]            buffer_strobe [BUFFER_BEATS];
  logic [BUFFER_BITS-1:0] buffer_write;
  logic [BUFFER_BITS-1:0] buffer_read;
  logic [BUFFER_BITS:0]   buffer_count;
  logic [BUFFER_BITS:0]   buffer_count_next;
  logic                   buffer_pop;
  logic [BUFFER_BEATS-1:0] buffer_clock;

  for (genvar index = 0; index < BUFFER_BEATS; index++) begin : g_buffer
    rxe_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (push_valid & (buffer_write == BUFFER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[index])
    );

    logic [255:0] data_q;
    logic [31:0]  strobe_q;

    always_ff @(posedge buffer_clock[index]) begin
      data_q <= (index < BUFFER_BEATS / 2) ? push_data : push_data_copy;
      strobe_q <= push_strobe;
    end

    assign buffer_data[index] = data_q;
    assign buffer_strobe[index] = strobe_q;
  end

  assign buffer_count_next = buffer_count + {{BUFFER_BITS{1'b0}}, push_valid} - {{BUFFER_BITS{1'b0}}, buffer_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (push_valid) begin
        buffer_write <= (buffer_write == BUFFER_BITS'(BUFFER_BEATS - 1)) ? '0 : buffer_write + 1'b1;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == BUFFER_BITS'(BUFFER_BEATS - 1)) ? '0 : buffer_read + 1'b1;
      end
      buffer_count <= buffer_count_next;
    end
  end

  // burst forming
  logic        open_valid;
  logic        open_complete;
  logic [42:0] open_start;
  logic [42:0] open_next;
  logic [42:0] open_last;
  logic [4:0]  open_count;
  logic [7:0]  open_slot;
  logic        open_stale;
  logic        open_stale_next;
  logic        open_hit;
  logic        push_hit;
  logic [1:0]  open_idle;
  logic        extend;
  logic        close;
  logic [QUEUE_BITS:0] queue_count;
  logic        queue_room;

  assign queue_room = (queue_count < (QUEUE_BITS+1)'(QUEUE_DEPTH));
  assign marker_room = ~open_valid & queue_room;
  // the next beat address is summed from a register, beside the push select
  assign open_next = open_last + 43'd1;
  assign extend = push_valid & open_valid & ~open_complete & (push_slot == open_slot)
                  & (push_stale == open_stale) & (push_beat == open_next);
  assign close = open_valid & (push_valid ? ~extend : (queue_room & (open_complete | (open_idle == 2'd3))));

  // an open burst waits up to four cycles without a beat before it is sent short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_idle <= 2'd0;
    end else begin
      if (push_valid) begin
        open_valid <= 1'b1;
      end else if (close) begin
        open_valid <= 1'b0;
      end
      if (push_valid | ~open_valid) begin
        open_idle <= 2'd0;
      end else if (open_idle != 2'd3) begin
        open_idle <= open_idle + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      open_last <= push_beat;
      if (extend) begin
        open_count <= open_count + 5'd1;
        open_complete <= push_last | (push_beat[6:0] == 7'h7F) | (open_count == 5'd15);
      end else begin
        open_start <= push_beat;
        open_slot <= push_slot;
        open_count <= 5'd1;
        open_complete <= push_last | (push_beat[6:0] == 7'h7F);
      end
    end
  end

  // A load marks every burst of its slot that is still held here as stale, and the B
  // response of a stale burst is not charged to the slot. The extend compare takes the
  // bits before the load of this cycle, which marks the beat and the open burst alike.
  assign open_hit = clear_valid & (clear_slot == open_slot);
  assign push_hit = clear_valid & (clear_slot == push_slot);
  assign open_stale_next = open_stale | open_hit;

  always_ff @(posedge clk) begin
    if (push_valid & ~extend) begin
      open_stale <= push_stale | push_hit;
    end else begin
      open_stale <= open_stale_next;
    end
  end

  // burst and marker queue
  logic [55:0]           queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic                  queue_push;
  logic                  queue_pop;
  logic [55:0]           queue_entry;
  logic [55:0]           queue_head;
  logic [QUEUE_DEPTH-1:0] queue_stale;
  logic [QUEUE_DEPTH-1:0] queue_stale_next;
  logic                  head_stale;
  logic [QUEUE_BITS:0]   queue_count_next;
  logic                  head_marker;
  logic [42:0]           head_start;
  logic [3:0]            head_length;
  logic [7:0]            head_slot;

  assign queue_push = close | marker_valid;
  assign queue_entry = close ? {1'b0, open_start, 4'(open_count - 5'd1), open_slot}
                             : {1'b1, 17'd0, marker_conn, marker_code, marker_blocks, marker_slot};
  assign queue_head = queue[queue_read];
  assign queue_count_next = queue_count + {{QUEUE_BITS{1'b0}}, queue_push} - {{QUEUE_BITS{1'b0}}, queue_pop};
  assign head_marker = queue_head[55];
  assign {head_start, head_length, head_slot} = queue_head[54:0];
  assign head_stale = queue_stale_next[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_entry;
    end
  end

  // a marker needs no stale bit, because a load waits until its slot's marker is picked
  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      queue_stale_next[index] = queue_stale[index] | (clear_valid & (clear_slot == queue[index][7:0]));
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_push && queue_write == QUEUE_BITS'(index)) begin
        queue_stale[index] <= close & open_stale_next;
      end else begin
        queue_stale[index] <= queue_stale_next[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  // The pipeline enable reads room from a register. Each count is compared for every
  // step ahead, and the late push and pop only select.
  logic buffer_room;
  logic queue_room_next;

  always_comb begin
    if (push_valid & ~buffer_pop) begin
      buffer_room = (buffer_count < (BUFFER_BITS+1)'(BUFFER_BEATS - 1));
    end else if (~push_valid & buffer_pop) begin
      buffer_room = 1'b1;
    end else begin
      buffer_room = (buffer_count < (BUFFER_BITS+1)'(BUFFER_BEATS));
    end
    if (queue_push & ~queue_pop) begin
      queue_room_next = (queue_count < (QUEUE_BITS+1)'(QUEUE_DEPTH - 1));
    end else if (~queue_push & queue_pop) begin
      queue_room_next = 1'b1;
    end else begin
      queue_room_next = (queue_count < (QUEUE_BITS+1)'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_room <= 1'b0;
    end else begin
      push_room <= buffer_room & queue_room_next;
    end
  end

  // write address channel
  logic [LENGTH_BITS:0] length_count;
  logic [TRACK_BITS:0]  track_count;
  logic [MARKER_BITS:0] marker_count;
  logic                 queue_ready;
  logic                 address_issue;
  logic                 address_free;
  logic                 marker_move;
  logic                 address_done;
  logic                 address_entered;
  logic [7:0]           address_slot;
  logic                 address_stale;
  logic                 address_hit;
  logic [5:0]           issue_sequence;
  logic                 address_skid_valid;
  logic [3:0]           address_skid_select;
  logic [42:0]          address_skid_start;
  logic [3:0]           address_skid_length;
  logic [7:0]           address_skid_slot;
  logic                 address_skid_stale;
  logic                 address_skid_hit;
  logic                 sent_valid;
  logic                 sent_ready;
  logic [7:0]           sent_slot;
  logic                 sent_stale;
  logic                 sent_hit;

  // Issue decisions see only registers. awready steers the pin register and its skid
  // alone. A burst is released to the data channel a cycle after it enters the pin
  // register, and its handshake is counted a cycle later from registered copies.
  assign queue_ready = (queue_count != '0);
  assign address_free = ~axi_awvalid | axi_awready;
  assign address_done = sent_valid & sent_ready;
  assign address_issue = queue_ready & ~head_marker & ~address_skid_valid & ~stall
                         & (length_count < (LENGTH_BITS+1)'(LENGTH_DEPTH - 1))
                         & (track_count < (TRACK_BITS+1)'(TRACK_DEPTH - 2));
  assign marker_move = queue_ready & head_marker & ~axi_awvalid & ~address_skid_valid & ~sent_valid
                       & (marker_count < (MARKER_BITS+1)'(MARKER_DEPTH));
  assign queue_pop = address_issue | marker_move;

  assign axi_awaddr[4:0] = 5'd0;
  assign axi_awlen[7:4] = 4'd0;

  logic address_pin_load;
  logic address_skid_clock;

  // The pin registers take a plain enable, so they stay on the balanced tree with the other port
  // registers. Only the skid behind them is gated.
  assign address_pin_load = address_free & (address_skid_valid | address_issue);

  rxe_clock_gate u_address_skid_gate (
    .clk         (clk),
    .enable      (address_issue & ~address_free),
    .test_enable (scan_en),
    .gated_clk   (address_skid_clock)
  );

  // copies of the skid valid steer the pin register, to keep its load off the control
  always_ff @(posedge clk) begin
    if (address_pin_load) begin
      for (int bit_index = 0; bit_index < 43; bit_index++) begin
        if (address_skid_select[bit_index / 15]) begin
          axi_awaddr[5+bit_index] <= address_skid_start[bit_index];
        end else begin
          axi_awaddr[5+bit_index] <= head_start[bit_index];
        end
      end
      if (address_skid_select[3]) begin
        axi_awlen[3:0] <= address_skid_length;
        address_slot <= address_skid_slot;
      end else begin
        axi_awlen[3:0] <= head_length;
        address_slot <= head_slot;
      end
    end
  end

  always_ff @(posedge address_skid_clock) begin
    address_skid_start <= head_start;
    address_skid_length <= head_length;
    address_skid_slot <= head_slot;
  end

  // stale bits of the pin register, its skid and the handshake copy
  assign address_hit = clear_valid & (clear_slot == address_slot);
  assign address_skid_hit = clear_valid & (clear_slot == address_skid_slot);
  assign sent_hit = clear_valid & (clear_slot == sent_slot);

  always_ff @(posedge clk) begin
    if (!address_pin_load) begin
      address_stale <= address_stale | address_hit;
    end else if (address_skid_select[3]) begin
      address_stale <= address_skid_stale | address_skid_hit;
    end else begin
      address_stale <= head_stale;
    end
    if (address_issue & ~address_free) begin
      address_skid_stale <= head_stale;
    end else begin
      address_skid_stale <= address_skid_stale | address_skid_hit;
    end
  end

  always_ff @(posedge clk) begin
    sent_slot <= address_slot;
    sent_stale <= address_stale | address_hit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      address_skid_valid <= 1'b0;
      address_skid_select <= 4'd0;
      address_entered <= 1'b0;
      sent_valid <= 1'b0;
      sent_ready <= 1'b0;
      issue_sequence <= 6'd0;
    end else begin
      address_entered <= address_free & ((address_skid_valid & ~stall) | address_issue);
      if (address_free) begin
        axi_awvalid <= (address_skid_valid & ~stall) | address_issue;
      end
      if (address_issue & ~address_free) begin
        address_skid_valid <= 1'b1;
        address_skid_select <= 4'hF;
      end else if (address_free & ~stall) begin
        address_skid_valid <= 1'b0;
        address_skid_select <= 4'd0;
      end
      sent_valid <= axi_awvalid;
      sent_ready <= axi_awready;
      if (address_done) begin
        issue_sequence <= issue_sequence + 6'd1;
      end
    end
  end

  // burst lengths for the data channel
  logic [3:0]             length_fifo [LENGTH_DEPTH];
  logic [LENGTH_BITS-1:0] length_write;
  logic [LENGTH_BITS-1:0] length_read;
  logic [3:0]             beat_index;
  logic                   data_issue;
  logic                   data_skid_valid;
  logic [7:0]             data_skid_select;
  logic                   data_last;

  assign data_last = (beat_index == length_fifo[length_read]);
  assign data_issue = (buffer_count != '0) & (length_count != '0) & ~data_skid_valid & ~stall;
  assign buffer_pop = data_issue;

  always_ff @(posedge clk) begin
    if (address_entered) begin
      length_fifo[length_write] <= axi_awlen[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_write <= '0;
      length_read <= '0;
      length_count <= '0;
      beat_index <= 4'd0;
    end else begin
      if (address_entered) begin
        length_write <= length_write + 1'b1;
      end
      if (data_issue & data_last) begin
        length_read <= length_read + 1'b1;
      end
      // both steps are summed ahead, and the late burst end only selects
      if (address_entered & ~(data_issue & data_last)) begin
        length_count <= length_count + 1'b1;
      end else if (~address_entered & data_issue & data_last) begin
        length_count <= length_count - 1'b1;
      end
      if (data_issue) begin
        beat_index <= data_last ? 4'd0 : beat_index + 4'd1;
      end
    end
  end

  // write data channel
  logic [255:0] head_data;
  logic [31:0]  head_strobe;

  always_comb begin
    head_data = '0;
    head_strobe = '0;
    for (int index = 0; index < BUFFER_BEATS; index++) begin
      head_data = head_data | (buffer_data[index] & {256{buffer_read == BUFFER_BITS'(index)}});
      head_strobe = head_strobe | (buffer_strobe[index] & {32{buffer_read == BUFFER_BITS'(index)}});
    end
  end

  // wready reaches only the load enable of the pin register and the gate of its skid, like awready
  logic         data_free;
  logic [255:0] data_skid;
  logic [31:0]  data_skid_strobe;
  logic         data_skid_last;
  logic         data_pin_load;
  logic         data_skid_clock;

  assign data_free = ~axi_wvalid | axi_wready;
  assign data_pin_load = data_free & (data_skid_valid | data_issue);

  rxe_clock_gate u_data_skid_gate (
    .clk         (clk),
    .enable      (data_issue & ~data_free),
    .test_enable (scan_en),
    .gated_clk   (data_skid_clock)
  );

  always_ff @(posedge clk) begin
    if (data_pin_load) begin
      for (int lane = 0; lane < 32; lane++) begin
        if (data_skid_select[lane / 4]) begin
          axi_wdata[8*lane+:8] <= data_skid[8*lane+:8];
          axi_wstrb[lane] <= data_skid_strobe[lane];
        end else begin
          axi_wdata[8*lane+:8] <= head_data[8*lane+:8];
          axi_wstrb[lane] <= head_strobe[lane];
        end
      end
      axi_wlast <= data_skid_select[0] ? data_skid_last : data_last;
    end
  end

  always_ff @(posedge data_skid_clock) begin
    data_skid <= head_data;
    data_skid_strobe <= head_strobe;
    data_skid_last <= data_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      data_skid_valid <= 1'b0;
      data_skid_select <= '0;
    end else begin
      if (data_free) begin
        axi_wvalid <= (data_skid_valid & ~stall) | data_issue;
      end
      if (data_issue & ~data_free) begin
        data_skid_valid <= 1'b1;
        data_skid_select <= '1;
      end else if (data_free & ~stall) begin
        data_skid_valid <= 1'b0;
        data_skid_select <= '0;
      end
    end
  end

  // write responses, in order
  logic [7:0]            track_slot [TRACK_DEPTH];
  logic [TRACK_DEPTH-1:0] track_stale;
  logic [TRACK_DEPTH-1:0] track_stale_next;
  logic [TRACK_BITS-1:0] track_write;
  logic                  track_push;
  logic [7:0]            track_push_slot;
  logic                  track_push_stale;

  assign track_push = address_done;
  assign track_push_slot = sent_slot;
  assign track_push_stale = sent_stale | sent_hit;
  logic [TRACK_BITS-1:0] track_read;
  logic                  response_seen;
  logic                  response_error;
  logic [5:0]            response_sequence;
  logic                  response_done;
  logic                  response_charge;
  logic                  response_failed;
  logic                  error_valid;
  logic [7:0]            error_slot;
  logic                  error_stale;
  logic [7:0]            failed_slot;

  always_ff @(posedge clk) begin
    if (response_seen) begin
      error_slot <= track_slot[track_read];
      error_stale <= track_stale_next[track_read];
    end
    if (response_failed) begin
      failed_slot <= error_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (track_push) begin
      track_slot[track_write] <= track_push_slot;
    end
  end

  always_comb begin
    for (int index = 0; index < TRACK_DEPTH; index++) begin
      track_stale_next[index] = track_stale[index] | (clear_valid & (clear_slot == track_slot[index]));
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < TRACK_DEPTH; index++) begin
      if (track_push && track_write == TRACK_BITS'(index)) begin
        track_stale[index] <= track_push_stale;
      end else begin
        track_stale[index] <= track_stale_next[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_seen <= 1'b0;
      response_error <= 1'b0;
      track_write <= '0;
      track_read <= '0;
      track_count <= '0;
      response_sequence <= 6'd0;
      response_done <= 1'b0;
      response_charge <= 1'b0;
      response_failed <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      axi_bready <= open;
      response_seen <= axi_bvalid & axi_bready;
      response_error <= axi_bresp != 2'b00;
      if (track_push) begin
        track_write <= track_write + 1'b1;
      end
      if (response_seen) begin
        track_read <= track_read + 1'b1;
      end

      // the response is charged to its slot two cycles later, and it is counted only then,
      // so no completion can pass its write error
      response_charge <= response_seen;
      response_failed <= response_seen & response_error;
      response_done <= response_charge;
      error_valid <= response_failed & ~error_stale & ~(clear_valid & (clear_slot == error_slot));
      if (response_done) begin
        response_sequence <= response_sequence + 6'd1;
      end
      track_count <= track_count + {{TRACK_BITS{1'b0}}, track_push}
                     - {{TRACK_BITS{1'b0}}, response_seen};
    end
  end

  // completions wait for the responses of every burst issued before them
  logic [37:0]            marker_fifo [MARKER_DEPTH];
  logic [5:0]             marker_sequence [MARKER_DEPTH];
  logic [MARKER_BITS-1:0] marker_write;
  logic [MARKER_BITS-1:0] marker_read;
  logic [7:0]             done_slot;
  logic [9:0]             done_conn;
  logic [3:0]             done_code;
  logic [15:0]            done_blocks;
  logic                   pick_valid;
  logic                   pick_load;
  logic                   completion_load;
  logic                   done_failed;
  logic                   pick_settled;
  logic [7:0]             pick_slot;
  logic [15:0]            done_high;
  logic [15:0]            done_low;
  logic [15:0]            group_failed;

  // The free entry takes the queue head every cycle, so its write enable does not wait
  // for the head decode. The copy taken in the cycle of the move is the one kept.
  always_ff @(posedge clk) begin
    if (marker_count != (MARKER_BITS+1)'(MARKER_DEPTH)) begin
      marker_fifo[marker_write] <= queue_head[37:0];
      marker_sequence[marker_write] <= issue_sequence;
    end
  end

  // each entry's release is found beside the others, and the head only selects
  logic [MARKER_DEPTH-1:0] marker_released;

  always_comb begin
    for (int index = 0; index < MARKER_DEPTH; index++) begin
      marker_released[index] = (6'(response_sequence - marker_sequence[index]) < 6'd32);
    end
  end

  // A released marker is picked into a register, and its slot's write error is looked
  // up from there into a register a cycle later, so the marker waits one cycle before
  // its completion word is written.
  assign completion_load = pick_valid & pick_settled & (~completion_valid | completion_take);
  assign pick_load = (marker_count != '0) & marker_released[marker_read] & (~pick_valid | completion_load);

  assign pick_slot = marker_fifo[marker_read][7:0];

  // the slot is also held as two one-hot halves, which select its bits in a shallow tree
  always_ff @(posedge clk) begin
    if (pick_load) begin
      {done_conn, done_code, done_blocks, done_slot} <= marker_fifo[marker_read];
      for (int index = 0; index < 16; index++) begin
        done_high[index] <= (pick_slot[7:4] == 4'(index));
        done_low[index] <= (pick_slot[3:0] == 4'(index));
      end
    end
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_failed[group] = |(write_error[16*group+:16] & done_low);
    end
  end

  always_ff @(posedge clk) begin
    done_failed <= |(group_failed & done_high);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_settled <= 1'b0;
    end else begin
      pick_settled <= pick_valid & ~completion_load;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_load) begin
      completion_word <= {rxe_pkg::STATUS_COMPLETION, 4'd0, done_slot, 6'd0, done_conn, 12'd0,
                          done_failed ? rxe_pkg::CODE_WRITE_ERROR : done_code,
                          done_blocks};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_write <= '0;
      marker_read <= '0;
      marker_count <= '0;
      completion_valid <= 1'b0;
      pick_valid <= 1'b0;
      write_error <= '0;
      ending <= '0;
    end else begin
      if (marker_move) begin
        marker_write <= marker_write + 1'b1;
      end
      if (pick_load) begin
        marker_read <= marker_read + 1'b1;
        pick_valid <= 1'b1;
      end else if (completion_load) begin
        pick_valid <= 1'b0;
      end
      if (completion_load) begin
        completion_valid <= 1'b1;
      end else if (completion_take) begin
        completion_valid <= 1'b0;
      end
      if (marker_move & ~pick_load) begin
        marker_count <= marker_count + 1'b1;
      end else if (~marker_move & pick_load) begin
        marker_count <= marker_count - 1'b1;
      end
      for (int slot = 0; slot < 256; slot++) begin
        if (clear_valid && clear_slot == 8'(slot)) begin
          write_error[slot] <= 1'b0;
        end else if (error_valid && failed_slot == 8'(slot)) begin
          write_error[slot] <= 1'b1;
        end else if (completion_load && done_high[slot / 16] && done_low[slot % 16]) begin
          write_error[slot] <= 1'b0;
        end
        if (end_valid && end_slot == 8'(slot)) begin
          ending[slot] <= 1'b1;
        end else if (completion_load && done_high[slot / 16] && done_low[slot % 16]) begin
          ending[slot] <= 1'b0;
        end
      end
    end
  end

endmodule
