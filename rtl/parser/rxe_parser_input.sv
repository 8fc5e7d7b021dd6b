module rxe_parser_input #(
  parameter bit SECOND = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [511:0] rx_data,
  input  logic [6:0]   rx_bytes,
  input  logic [9:0]   rx_conn,
  input  logic         rx_cfg,
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [6:0]   head_bytes,
  output logic [9:0]   head_conn,
  output logic         head_cfg,
  output logic         head_control,
  output logic         head_bad,
  output logic         head_slot,
  output logic [1:0]   queue_valid,
  output logic [19:0]  queue_conn,
  output logic [1:0]   queue_generation,
  output logic [1:0]   queue_present,
  output logic [1:0]   queue_push,
  output logic [1:0]   queue_behind,
  input  logic [1:0]   other_valid,
  input  logic [19:0]  other_conn,
  input  logic [1:0]   other_generation,
  input  logic [1:0]   other_push,
  input  logic [1:0]   other_behind,
  output logic         pin_stay,
  output logic [9:0]   pin_conn,
  output logic         pin_late,
  output logic [4:0]   arrived,
  input  logic         other_pin_stay,
  input  logic [9:0]   other_pin_conn,
  input  logic         other_pin_late,
  input  logic         pop
);

  logic [1:0]   slot_valid;
  logic [511:0] slot_data [2];
  logic [6:0]   slot_bytes [2];
  logic [9:0]   slot_conn [2];
  logic         slot_cfg [2];
  logic         read_pointer;
  logic         select_pointer;
  logic         match_pointer;
  logic         slot_control [2];
  logic         slot_bad [2];
  logic         write_pointer;
  logic         push;
  logic [1:0]   slot_push;
  logic [1:0]   slot_pop;
  logic [1:0]   valid_next;
  logic [1:0]   generation;
  logic [1:0]   older [2];
  logic [1:0]   older_generation [2];
  logic [1:0]   older_held [2];
  logic [1:0]   older_mark [2];
  logic [1:0]   older_mark_generation [2];
  logic [1:0]   fresh;
  logic [1:0]   candidate;
  logic [1:0]   blocked;
  logic [1:0]   slot_behind;
  logic [1:0]   behind_keep;
  logic [1:0]   rejoin [2];
  logic [1:0]   slot_stay;
  logic         full_with_push;
  logic         full_without_push;
  logic         room_next;
  logic         write_next;
  logic [1:0]   accept_slot;
  logic         pin_clock;
  logic         pin_seen;
  logic         pin_open;
  logic         pin_held;
  logic         pin_valid;
  logic [511:0] pin_data;
  logic [6:0]   pin_bytes;
  logic         pin_cfg;
  logic         pin_behind;
  logic         push_behind;
  logic         behind_next;

  // pin registers
  rxe_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (rx_ready),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    pin_data <= rx_data;
    pin_bytes <= rx_bytes;
    pin_conn <= rx_conn;
    pin_cfg <= rx_cfg;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_seen <= 1'b0;
      pin_open <= 1'b0;
      pin_held <= 1'b0;
      pin_behind <= 1'b0;
    end else begin
      pin_seen <= rx_valid;
      pin_open <= rx_ready;
      pin_held <= pin_valid && !push;
      pin_behind <= behind_next;
    end
  end

  // beats that have reached the pin register, which numbers them for the load marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else if (pin_seen && pin_open) begin
      arrived <= arrived + 5'd1;
    end
  end

  // a beat held at the other port's pins is older than any beat this port
  // takes meanwhile, but the slot marks cannot see it. a beat of its connection
  // therefore enters a slot marked behind it, and the mark moves to the slot
  // that the held beat enters. port 0 wins a tie, so port 1 also marks behind
  // a beat that port 0 took in the same cycle and cannot move on at once
  assign pin_valid = (pin_seen && pin_open) || pin_held;
  assign pin_stay = pin_valid && !push;
  assign pin_late = rx_ready && !room_next;
  assign behind_next = ((rx_ready || pin_behind) && other_pin_stay) || (SECOND && rx_ready && other_pin_late);
  assign push_behind = pin_behind && pin_conn == other_pin_conn && !(SECOND && |other_push);
  assign slot_push = accept_slot & {2{pin_valid}};
  assign push = |slot_push;
  assign slot_pop[0] = pop && !read_pointer;
  assign slot_pop[1] = pop && read_pointer;
  assign slot_stay = slot_valid & ~slot_pop;
  assign valid_next = slot_stay | slot_push;

  // the queue fills with a push when the other slot stays, or else when both
  // stay, so the push selects last
  assign full_with_push = write_pointer ? slot_stay[0] : slot_stay[1];
  assign full_without_push = &slot_stay;
  assign queue_generation = generation;
  assign queue_present = slot_valid;
  assign queue_push = slot_push;
  assign queue_behind = slot_behind | (slot_push & {2{push_behind}});

  // a beat waits for older beats of its connection still queued on the other
  // port, and port 1 also waits for a beat of that connection that port 0 moves
  // into its slots in the same cycle. port 0 does so only when its beat is
  // behind that one, and neither port waits for a beat marked behind its own.
  // the marks are formed in the cycle after the push, from its own slot, to
  // keep the compare off the push. a slot of the other port that took a beat in
  // the push cycle holds that beat's connection by then, and its generation has
  // moved on with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
      candidate <= '0;
    end else begin
      fresh <= slot_push;
      candidate <= (other_valid | (other_push & {2{SECOND || push_behind}})) & ~other_behind;
    end
  end

  // marks behind the other port's held beat, kept while that beat stays at
  // its pins and moved to its slot as it enters one
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      behind_keep[i] = (slot_behind[i] || (slot_push[i] && push_behind)) && other_pin_stay;
      rejoin[i] = other_push & {2{slot_behind[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_behind <= '0;
    end else begin
      slot_behind <= behind_keep;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        older_mark[i][j] = fresh[i] ? (candidate[j] && slot_conn[i] == other_conn[10*j +: 10]) : older[i][j];
        older_mark_generation[i][j] = fresh[i] ? other_generation[j] : older_generation[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation <= '0;
      for (int i = 0; i < 2; i++) begin
        older[i] <= '0;
        older_generation[i] <= '0;
      end
    end else begin
      generation <= generation ^ slot_push;
      for (int i = 0; i < 2; i++) begin
        older[i] <= older_held[i] | rejoin[i];
        for (int j = 0; j < 2; j++) begin
          older_generation[i][j] <= rejoin[i][j] ? !other_generation[j] : older_mark_generation[i][j];
        end
      end
    end
  end

  // a mark is dropped for good once its beat has left, since the slot
  // generation repeats after two more beats
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      older_held[i] = older_mark[i] & other_valid & ~(other_generation ^ older_mark_generation[i]);
      blocked[i] = |older_held[i] || slot_behind[i];
    end
  end

  // the slot select is registered, so it promises a free slot for one beat in
  // the next cycle
  assign room_next = !(push ? full_with_push : full_without_push);
  assign write_next = push ? !write_pointer : write_pointer;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rx_ready <= 1'b0;
      accept_slot <= '0;
    end else begin
      rx_ready <= room_next && enable;
      accept_slot <= {room_next && write_next, room_next && !write_next};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      read_pointer <= 1'b0;
      select_pointer <= 1'b0;
      match_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      if (pop) begin
        read_pointer <= !read_pointer;
        select_pointer <= !select_pointer;
        match_pointer <= !match_pointer;
      end
      write_pointer <= write_next;
    end
  end

  // beat slots
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic slot_clock;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_push[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [511:0] data_held;
    logic [6:0]   bytes_held;
    logic [9:0]   conn_held;
    logic         cfg_held;
    logic         control_held;
    logic         short_held;

    // the kind of the beat is decoded on the way in, off the head loop
    always_ff @(posedge slot_clock) begin
      data_held <= pin_data;
      bytes_held <= pin_bytes;
      conn_held <= pin_conn;
      cfg_held <= pin_cfg;
      control_held <= pin_cfg && pin_data[48] && pin_data[47:32] == rxe_pkg::REG_CONN_CTRL;
      short_held <= (pin_bytes[5:0] == 6'd0);
    end

    assign slot_data[i] = data_held;
    assign slot_bytes[i] = bytes_held;
    assign slot_conn[i] = conn_held;
    assign slot_cfg[i] = cfg_held;
    assign slot_control[i] = control_held;
    assign slot_bad[i] = !cfg_held && (bytes_held[6] ^ short_held);
  end

  // copies of the read pointer: the wide data, the head fields, and the match
  // select in the port
  assign head_data = slot_data[read_pointer];
  assign head_valid = slot_valid[select_pointer] && !blocked[select_pointer];
  assign head_bytes = slot_bytes[select_pointer];
  assign head_conn = slot_conn[select_pointer];
  assign head_cfg = slot_cfg[select_pointer];
  assign head_control = slot_control[select_pointer];
  assign head_bad = slot_bad[select_pointer];
  assign head_slot = match_pointer;
  assign queue_valid = slot_valid & ~blocked;
  assign queue_conn = {slot_conn[1], slot_conn[0]};

endmodule
