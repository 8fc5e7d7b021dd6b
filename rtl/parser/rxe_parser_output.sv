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
  output logic         beat0_space,

  input  logic         beat1_push,
  input  logic [1:0]   beat1_kind,
  input  logic [511:0] beat1_data,
  input  logic [6:0]   beat1_bytes,
  input  logic [9:0]   beat1_tag,
  input  logic [9:0]   beat1_conn,
  input  logic [1:0]   beat1_verdict,
  output logic         beat1_space,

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

  assign entry_in[0] = {beat0_kind, beat0_data, beat0_bytes, beat0_tag, beat0_conn, beat0_verdict};
  assign entry_in[1] = {beat1_kind, beat1_data, beat1_bytes, beat1_tag, beat1_conn, beat1_verdict};
  assign push = {beat1_push, beat0_push};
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

      always_ff @(posedge slot_clock) begin
        slot_held <= entry_in[p];
      end

      assign slot[i] = slot_held;
    end

    // the grant reads its own copy of the pointer, away from the wide head mux
    assign head_valid[p] = slot_valid[grant_pointer];
    assign head_slice[p] = grant_pointer ? slot[1][21:20] : slot[0][21:20];
    assign head[p] = slot[read_pointer];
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
  assign ready0 = head_valid[0] && has_credit[head_slice[0]];
  assign ready1 = head_valid[1] && has_credit[head_slice[1]];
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
