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
  input  logic [1:0]   other_valid,
  input  logic [19:0]  other_conn,
  input  logic [1:0]   other_generation,
  input  logic [1:0]   other_push,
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
  logic [1:0]   slot_stay;
  logic         full_with_push;
  logic         full_without_push;
  logic         ready_next;
  logic         write_next;
  logic [1:0]   accept_slot;

  // the slot that takes a beat is held one-hot beside ready, so the valid pin
  // meets one gate before the slot registers
  assign slot_push = accept_slot & {2{rx_valid}};
  assign push = |slot_push;
  assign slot_pop[0] = pop && !read_pointer;
  assign slot_pop[1] = pop && read_pointer;
  assign slot_stay = slot_valid & ~slot_pop;
  assign valid_next = slot_stay | slot_push;

  // the queue fills with a push when the other slot stays, or else when both
  // stay, so the valid pin selects last
  assign full_with_push = write_pointer ? slot_stay[0] : slot_stay[1];
  assign full_without_push = &slot_stay;
  assign queue_generation = generation;
  assign queue_present = slot_valid;
  assign queue_push = slot_push;

  // a beat waits for older beats of its connection still queued on the other
  // port, and port 1 also waits for a beat of that connection that port 0 takes
  // in the same cycle. the marks are formed in the cycle after the beat arrives,
  // from its own slot, so the pins reach registers only. a slot of the other port
  // that took a beat in the arrival cycle holds that beat's connection by then,
  // and its generation has moved on with it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '0;
      candidate <= '0;
    end else begin
      fresh <= slot_push;
      candidate <= other_valid | (SECOND ? other_push : 2'b00);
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
        older[i] <= older_held[i];
        older_generation[i] <= older_mark_generation[i];
      end
    end
  end

  // a mark is dropped for good once its beat has left, since the slot
  // generation repeats after two more beats
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      older_held[i] = older_mark[i] & other_valid & ~(other_generation ^ older_mark_generation[i]);
      blocked[i] = |older_held[i];
    end
  end

  // ready is registered, so it promises room for one beat in the next cycle
  assign ready_next = enable && !(push ? full_with_push : full_without_push);
  assign write_next = push ? !write_pointer : write_pointer;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rx_ready <= 1'b0;
      accept_slot <= '0;
    end else begin
      rx_ready <= ready_next;
      accept_slot <= {ready_next && write_next, ready_next && !write_next};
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

    // the kind of the beat is decoded at the pins, off the head loop
    always_ff @(posedge slot_clock) begin
      data_held <= rx_data;
      bytes_held <= rx_bytes;
      conn_held <= rx_conn;
      cfg_held <= rx_cfg;
      control_held <= rx_cfg && rx_data[48] && rx_data[47:32] == rxe_pkg::REG_CONN_CTRL;
      short_held <= (rx_bytes[5:0] == 6'd0);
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
