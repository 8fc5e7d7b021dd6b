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
  input  logic [31:0]  push_strobe,
  input  logic [42:0]  push_beat,
  input  logic [7:0]   push_slot,
  input  logic         push_generation,
  input  logic         push_last,

  output logic         marker_room,
  input  logic         marker_valid,
  input  logic [7:0]   marker_slot,
  input  logic         marker_generation,
  input  logic [9:0]   marker_conn,
  input  logic [3:0]   marker_code,
  input  logic [15:0]  marker_blocks,

  output logic [255:0] write_error,
  output logic [255:0] generation,
  input  logic         clear_valid,
  input  logic [7:0]   clear_slot,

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
      data_q <= push_data;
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
  logic [4:0]  open_count;
  logic [7:0]  open_slot;
  logic        open_generation;
  logic [1:0]  open_idle;
  logic        extend;
  logic        close;
  logic [QUEUE_BITS:0] queue_count;
  logic        queue_room;

  assign queue_room = (queue_count < (QUEUE_BITS+1)'(QUEUE_DEPTH));
  assign marker_room = ~open_valid & queue_room;
  assign extend = push_valid & open_valid & ~open_complete & (push_slot == open_slot)
                  & (push_generation == open_generation) & (push_beat == open_next);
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
      open_next <= push_beat + 43'd1;
      if (extend) begin
        open_count <= open_count + 5'd1;
        open_complete <= push_last | (push_beat[6:0] == 7'h7F) | (open_count == 5'd15);
      end else begin
        open_start <= push_beat;
        open_slot <= push_slot;
        open_generation <= push_generation;
        open_count <= 5'd1;
        open_complete <= push_last | (push_beat[6:0] == 7'h7F);
      end
    end
  end

  // burst and marker queue
  logic [56:0]           queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic                  queue_push;
  logic                  queue_pop;
  logic [56:0]           queue_entry;
  logic [56:0]           queue_head;
  logic                  head_generation;
  logic [QUEUE_BITS:0]   queue_count_next;
  logic                  head_marker;
  logic [42:0]           head_start;
  logic [3:0]            head_length;
  logic [7:0]            head_slot;

  assign queue_push = close | marker_valid;
  assign queue_entry = close ? {1'b0, open_generation, open_start, 4'(open_count - 5'd1), open_slot}
                             : {1'b1, marker_generation, 17'd0, marker_slot, marker_conn, marker_code, marker_blocks};
  assign queue_head = queue[queue_read];
  assign queue_count_next = queue_count + {{QUEUE_BITS{1'b0}}, queue_push} - {{QUEUE_BITS{1'b0}}, queue_pop};
  assign head_marker = queue_head[56];
  assign head_generation = queue_head[55];
  assign {head_start, head_length, head_slot} = queue_head[54:0];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_write] <= queue_entry;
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

  // the pipeline enable reads room from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_room <= 1'b0;
    end else begin
      push_room <= (buffer_count_next < (BUFFER_BITS+1)'(BUFFER_BEATS))
                   & (queue_count_next < (QUEUE_BITS+1)'(QUEUE_DEPTH));
    end
  end

  // write address channel
  logic [LENGTH_BITS:0] length_count;
  logic [TRACK_BITS:0]  track_count;
  logic [MARKER_BITS:0] marker_count;
  logic                 queue_ready;
  logic                 address_issue;
  logic                 marker_move;
  logic                 address_done;
  logic [7:0]           address_slot;
  logic                 address_generation;
  logic [5:0]           issue_sequence;

  assign queue_ready = (queue_count != '0);
  assign address_done = axi_awvalid & axi_awready;
  assign address_issue = queue_ready & ~head_marker & (~axi_awvalid | axi_awready) & ~stall
                         & (length_count < (LENGTH_BITS+1)'(LENGTH_DEPTH - 1))
                         & (track_count < (TRACK_BITS+1)'(TRACK_DEPTH - 2));
  assign marker_move = queue_ready & head_marker & ~axi_awvalid
                       & (marker_count < (MARKER_BITS+1)'(MARKER_DEPTH));
  assign queue_pop = address_issue | marker_move;

  assign axi_awaddr[4:0] = 5'd0;
  assign axi_awlen[7:4] = 4'd0;

  // port registers take the core clock directly, so no gate delays their launch
  always_ff @(posedge clk) begin
    if (address_issue) begin
      axi_awaddr[47:5] <= head_start;
      axi_awlen[3:0] <= head_length;
      address_slot <= head_slot;
      address_generation <= head_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      issue_sequence <= 6'd0;
    end else begin
      if (address_issue) begin
        axi_awvalid <= 1'b1;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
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
  logic                   data_last;

  assign data_last = (beat_index == length_fifo[length_read]);
  assign data_issue = (buffer_count != '0) & (length_count != '0) & (~axi_wvalid | axi_wready) & ~stall;
  assign buffer_pop = data_issue;

  always_ff @(posedge clk) begin
    if (address_done) begin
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
      if (address_done) begin
        length_write <= length_write + 1'b1;
      end
      if (data_issue & data_last) begin
        length_read <= length_read + 1'b1;
      end
      length_count <= length_count + {{LENGTH_BITS{1'b0}}, address_done}
                      - {{LENGTH_BITS{1'b0}}, data_issue & data_last};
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

  always_ff @(posedge clk) begin
    if (data_issue) begin
      axi_wdata <= head_data;
      axi_wstrb <= head_strobe;
      axi_wlast <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
    end else if (data_issue) begin
      axi_wvalid <= 1'b1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  // write responses, in order
  logic [7:0]            track_slot [TRACK_DEPTH];
  logic                  track_generation [TRACK_DEPTH];
  logic                  response_current;
  logic [TRACK_BITS-1:0] track_write;
  logic                  track_push;
  logic [7:0]            track_push_slot;
  logic                  track_push_generation;

  // the response tracker takes an issued burst a cycle after its handshake, which keeps
  // awready off the tracker's write path; no response can come that early
  always_ff @(posedge clk) begin
    if (address_done) begin
      track_push_slot <= address_slot;
      track_push_generation <= address_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_push <= 1'b0;
    end else begin
      track_push <= address_done;
    end
  end
  logic [TRACK_BITS-1:0] track_read;
  logic                  response_seen;
  logic                  response_error;
  logic [5:0]            response_sequence;
  logic                  response_done;
  logic                  error_valid;
  logic [7:0]            error_slot;

  always_ff @(posedge clk) begin
    error_slot <= track_slot[track_read];
  end

  always_ff @(posedge clk) begin
    if (track_push) begin
      track_slot[track_write] <= track_push_slot;
      track_generation[track_write] <= track_push_generation;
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

      // the response is charged to its slot a cycle later, and it is counted only then,
      // so no completion can pass its write error
      response_done <= response_seen;
      error_valid <= response_seen & response_error & response_current
                     & ~(clear_valid & (clear_slot == track_slot[track_read]));
      if (response_done) begin
        response_sequence <= response_sequence + 6'd1;
      end
      track_count <= track_count + {{TRACK_BITS{1'b0}}, track_push}
                     - {{TRACK_BITS{1'b0}}, response_seen};
    end
  end

  // completions wait for the responses of every burst issued before them
  logic [38:0]            marker_fifo [MARKER_DEPTH];
  logic                   done_generation;
  logic                   done_current;
  logic [5:0]             marker_sequence [MARKER_DEPTH];
  logic [MARKER_BITS-1:0] marker_write;
  logic [MARKER_BITS-1:0] marker_read;
  logic [5:0]             marker_distance;
  logic [7:0]             done_slot;
  logic [9:0]             done_conn;
  logic [3:0]             done_code;
  logic [15:0]            done_blocks;
  logic                   pick_valid;
  logic                   pick_load;
  logic                   completion_load;

  always_ff @(posedge clk) begin
    if (marker_move) begin
      marker_fifo[marker_write] <= {head_generation, queue_head[37:0]};
      marker_sequence[marker_write] <= issue_sequence;
    end
  end

  assign marker_distance = response_sequence - marker_sequence[marker_read];
  // a released marker is picked into a register first, so the slot lookups start from a register
  assign completion_load = pick_valid & (~completion_valid | completion_take);
  assign pick_load = (marker_count != '0) & (marker_distance < 6'd32) & (~pick_valid | completion_load);

  always_ff @(posedge clk) begin
    if (pick_load) begin
      {done_generation, done_slot, done_conn, done_code, done_blocks} <= marker_fifo[marker_read];
    end
  end

  // a load changes the slot's generation, which drops the completion and the write errors of the command it replaced
  assign done_current = (done_generation == generation[done_slot]);
  assign response_current = (track_generation[track_read] == generation[track_slot[track_read]]);

  always_ff @(posedge clk) begin
    if (completion_load) begin
      completion_word <= {rxe_pkg::STATUS_COMPLETION, 4'd0, done_slot, 6'd0, done_conn, 12'd0,
                          write_error[done_slot] ? rxe_pkg::CODE_WRITE_ERROR : done_code,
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
      generation <= '0;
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
        completion_valid <= done_current;
      end else if (completion_take) begin
        completion_valid <= 1'b0;
      end
      marker_count <= marker_count + {{MARKER_BITS{1'b0}}, marker_move}
                      - {{MARKER_BITS{1'b0}}, pick_load};
      for (int slot = 0; slot < 256; slot++) begin
        if (clear_valid && clear_slot == 8'(slot)) begin
          write_error[slot] <= 1'b0;
        end else if (error_valid && error_slot == 8'(slot)) begin
          write_error[slot] <= 1'b1;
        end else if (completion_load && done_current && done_slot == 8'(slot)) begin
          write_error[slot] <= 1'b0;
        end
        if (clear_valid && clear_slot == 8'(slot)) begin
          generation[slot] <= ~generation[slot];
        end
      end
    end
  end

endmodule
