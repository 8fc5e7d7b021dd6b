module rxe_parser_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   crd_return,

  input  logic         beat0_push,
  input  logic [1:0]   beat0_kind,
  input  logic [511:0] beat0_data,
  input  logic [6:0]   beat0_bytes,
  input  logic [9:0]   beat0_tag,
  input  logic [9:0]   beat0_conn,
  input  logic [1:0]   beat0_verdict,
  input  logic [4:0]   beat0_number,
  output logic         beat0_space,

  input  logic         beat1_push,
  input  logic [1:0]   beat1_kind,
  input  logic [511:0] beat1_data,
  input  logic [6:0]   beat1_bytes,
  input  logic [9:0]   beat1_tag,
  input  logic [9:0]   beat1_conn,
  input  logic [1:0]   beat1_verdict,
  input  logic [4:0]   beat1_number,
  output logic         beat1_space,

  input  logic         load_mark,
  input  logic [1:0]   load_slice,
  input  logic [4:0]   arrived0,
  input  logic [4:0]   arrived1,
  input  logic [4:0]   port0_oldest,
  input  logic [4:0]   port1_oldest,
  output logic         load_fence,
  output logic [1:0]   number_room,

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
  output logic [1:0]   pd1_verdict
);

  import rxe_pkg::*;

  localparam int WIDTH = 2 + 512 + 7 + 10 + 10 + 2;

  logic [WIDTH-1:0] entry_in [2];
  logic [1:0]       push;
  logic [1:0]       head_valid;
  logic [WIDTH-1:0] head [2];
  logic [1:0]       issue;
  logic [1:0]       space;
  logic [1:0]       head_slice [2];
  logic [4:0]       number_in [2];
  logic [4:0]       head_number [2];
  logic [4:0]       port_oldest [2];
  logic [4:0]       oldest [2];
  logic [4:0]       arrived [2];
  logic [1:0]       hold;
  logic [1:0]       queue_valid [2];
  logic [1:0]       queue_pop [2];
  logic [9:0]       queue_conn [2][2];
  logic [1:0]       order_wait;

  assign entry_in[0] = {beat0_kind, beat0_data, beat0_bytes, beat0_tag, beat0_conn, beat0_verdict};
  assign entry_in[1] = {beat1_kind, beat1_data, beat1_bytes, beat1_tag, beat1_conn, beat1_verdict};
  assign push = {beat1_push, beat0_push};
  assign number_in[0] = beat0_number;
  assign number_in[1] = beat1_number;
  assign port_oldest[0] = port0_oldest;
  assign port_oldest[1] = port1_oldest;
  assign arrived[0] = arrived0;
  assign arrived[1] = arrived1;
  assign beat0_space = space[0];
  assign beat1_space = space[1];

  // two beats per port between the pass stages and the streams
  for (genvar p = 0; p < 2; p++) begin : g_queue
    logic [1:0] slot_valid;
    logic [1:0] slot_push;
    logic [1:0] slot_pop;
    logic [1:0] valid_next;
    logic       read_pointer;
    logic       grant_pointer;
    logic       write_pointer;
    logic [WIDTH-1:0] slot [2];
    logic [4:0]       slot_number [2];

    assign slot_push[0] = push[p] && !write_pointer;
    assign slot_push[1] = push[p] && write_pointer;
    assign slot_pop[0] = issue[p] && !read_pointer;
    assign slot_pop[1] = issue[p] && read_pointer;
    assign valid_next = (slot_valid & ~slot_pop) | slot_push;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        read_pointer <= 1'b0;
        grant_pointer <= 1'b0;
        write_pointer <= 1'b0;
        space[p] <= 1'b0;
      end else begin
        slot_valid <= valid_next;
        if (issue[p]) begin
          read_pointer <= !read_pointer;
          grant_pointer <= !grant_pointer;
        end
        if (push[p]) begin
          write_pointer <= !write_pointer;
        end
        space[p] <= (valid_next != 2'b11);
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_slot
      logic slot_clock;
      logic [WIDTH-1:0] slot_held;

      rxe_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_push[i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
      );

      logic [4:0] number_held;

      always_ff @(posedge slot_clock) begin
        slot_held <= entry_in[p];
        number_held <= number_in[p];
      end

      assign slot[i] = slot_held;
      assign slot_number[i] = number_held;
    end

    // the grant reads its own copy of the pointer, away from the wide head mux
    assign head_valid[p] = slot_valid[grant_pointer];
    assign head_slice[p] = grant_pointer ? slot[1][21:20] : slot[0][21:20];
    assign head[p] = slot[read_pointer];
    assign head_number[p] = grant_pointer ? slot_number[1] : slot_number[0];

    // order across the queues
    // A connection that changes port can have its older beat still queued on the other port when
    // its newer beat is pushed here. The slot marks each older beat of its connection in the other
    // queue and the head waits until those slots have issued, so the grant keeps acceptance order.
    logic [1:0] older_queued;
    logic [1:0] behind [2];

    assign queue_valid[p] = slot_valid;
    assign queue_pop[p] = slot_pop;
    assign queue_conn[p][0] = slot[0][11:2];
    assign queue_conn[p][1] = slot[1][11:2];

    for (genvar j = 0; j < 2; j++) begin : g_older
      assign older_queued[j] = queue_valid[1-p][j] && queue_conn[1-p][j] == entry_in[p][11:2];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        behind[0] <= '0;
        behind[1] <= '0;
      end else begin
        for (int i = 0; i < 2; i++) begin
          behind[i] <= (slot_push[i] ? older_queued : behind[i]) & ~queue_pop[1-p];
        end
      end
    end

    assign order_wait[p] = grant_pointer ? |behind[1] : |behind[0];

    // the queue is older than anything still in the port
    assign oldest[p] = head_valid[p] ? head_number[p] : port_oldest[p];
  end

  // load marks
  // A mark holds the number of the next beat to arrive at each input port. It is taken from the
  // pin rather than a register, so that a beat accepted in the same cycle as the load at the
  // top's pins is behind it. A queue head that is later than a waiting mark of its own slice
  // waits. The oldest mark leaves once neither port holds an older beat, and the fence goes out
  // in a cycle in which no beat for its slice leaves.
  // A port's done flag for a mark stays set once it is set. Until then the port holds a beat older
  // than the mark, which bounds the span of its numbers, but after that its numbers may run on
  // past the mark's by any amount.
  localparam int MARKS = 4;

  logic [4:0] mark_number [MARKS][2];
  logic [1:0] mark_slice [MARKS];
  logic [MARKS-1:0] mark_valid;
  logic [1:0] mark_done [MARKS];
  logic [1:0] mark_passed [MARKS];
  logic [1:0] mark_write;
  logic [1:0] mark_read;
  logic [2:0] mark_count;
  logic [1:0] head_done;
  logic [1:0] after_mark [MARKS];
  logic [4:0] spread [2];
  logic       mark_pending;
  logic       mark_leave;

  assign mark_pending = (mark_count != '0);
  assign head_done = mark_done[mark_read];
  assign mark_leave = mark_pending && (&head_done);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      spread[p] = 5'(arrived[p] - oldest[p]);
      hold[p] = order_wait[p];
      for (int e = 0; e < MARKS; e++) begin
        mark_passed[e][p] = !(5'(oldest[p] - mark_number[e][p]) >= 5'd16);
        after_mark[e][p] = mark_done[e][p] || !(5'(head_number[p] - mark_number[e][p]) >= 5'd16);
        if (mark_valid[e] && after_mark[e][p] && head_slice[p] == mark_slice[e]) begin
          hold[p] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_write <= '0;
      mark_read <= '0;
      mark_count <= '0;
      mark_valid <= '0;
      load_fence <= 1'b0;
      for (int e = 0; e < MARKS; e++) begin
        mark_done[e] <= '0;
      end
    end else begin
      if (load_mark) begin
        mark_write <= mark_write + 2'd1;
      end
      if (mark_leave) begin
        mark_read <= mark_read + 2'd1;
      end
      if (load_mark && !mark_leave) begin
        mark_count <= mark_count + 3'd1;
      end else if (!load_mark && mark_leave) begin
        mark_count <= mark_count - 3'd1;
      end
      for (int e = 0; e < MARKS; e++) begin
        if (load_mark && mark_write == 2'(e)) begin
          mark_valid[e] <= 1'b1;
          mark_done[e] <= '0;
        end else if (mark_leave && mark_read == 2'(e)) begin
          mark_valid[e] <= 1'b0;
          mark_done[e] <= '0;
        end else begin
          mark_done[e] <= mark_done[e] | (mark_passed[e] & {2{mark_valid[e]}});
        end
      end
      load_fence <= mark_leave;
    end
  end

  always_ff @(posedge clk) begin
    if (load_mark) begin
      mark_number[mark_write][0] <= arrived0;
      mark_number[mark_write][1] <= arrived1;
      mark_slice[mark_write] <= load_slice;
    end
  end

  // number range
  // A beat that leaves no output beat can leave a port while an older one still waits, so the
  // numbers in a port are not bounded by what it holds. An input port stops taking beats while
  // its numbers span 12 or more. Its ready follows this register by a cycle, and a beat reaches
  // the count two cycles after its transfer, so the span stays below 16.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_room <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        number_room[p] <= (spread[p] < 5'd12);
      end
    end
  end

  logic [6:0] credit [4];
  logic [3:0] returned;
  logic       favor1;
  logic       ready0;
  logic       ready1;
  logic       conflict;

  logic [3:0] has_credit;
  logic [3:0] taken;
  logic [6:0] credit_kept [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      has_credit[s] = (credit[s] != 7'd0);
      taken[s] = (issue[0] && head_slice[0] == 2'(s)) || (issue[1] && head_slice[1] == 2'(s));
      credit_kept[s] = credit[s] + {6'd0, returned[s]};
    end
  end

  // grant, never both streams to one slice in a cycle
  assign ready0 = head_valid[0] && !hold[0] && has_credit[head_slice[0]];
  assign ready1 = head_valid[1] && !hold[1] && has_credit[head_slice[1]];
  assign conflict = ready0 && ready1 && head_slice[0] == head_slice[1];
  assign issue[0] = ready0 && !(conflict && favor1);
  assign issue[1] = ready1 && !(conflict && !favor1);

  // gearbox credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= '0;
      favor1 <= 1'b0;
      for (int s = 0; s < 4; s++) begin
        credit[s] <= 7'(GEARBOX_CREDITS);
      end
    end else begin
      returned <= crd_return;
      if (conflict) begin
        favor1 <= !favor1;
      end
      for (int s = 0; s < 4; s++) begin
        credit[s] <= taken[s] ? credit_kept[s] - 7'd1 : credit_kept[s];
      end
    end
  end

  // stream registers, loaded from the queue head whether or not it issues
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pd0_valid <= 1'b0;
      pd1_valid <= 1'b0;
    end else begin
      pd0_valid <= issue[0];
      pd1_valid <= issue[1];
    end
  end

  logic pd0_clock;
  logic pd1_clock;

  rxe_clock_gate u_pd0_gate (
    .clk         (clk),
    .enable      (head_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (pd0_clock)
  );

  rxe_clock_gate u_pd1_gate (
    .clk         (clk),
    .enable      (head_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (pd1_clock)
  );

  always_ff @(posedge pd0_clock) begin
    {pd0_kind, pd0_data, pd0_bytes, pd0_slice, pd0_slot, pd0_conn, pd0_verdict} <= head[0];
  end

  always_ff @(posedge pd1_clock) begin
    {pd1_kind, pd1_data, pd1_bytes, pd1_slice, pd1_slot, pd1_conn, pd1_verdict} <= head[1];
  end

endmodule
