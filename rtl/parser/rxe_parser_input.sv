module rxe_parser_input #(
  parameter bit SECOND = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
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
  output logic [1:0]   queue_valid,
  output logic [19:0]  queue_conn,
  output logic [1:0]   queue_generation,
  output logic [1:0]   queue_present,
  output logic [1:0]   queue_push,
  input  logic [1:0]   other_valid,
  input  logic [19:0]  other_conn,
  input  logic [1:0]   other_generation,
  input  logic [1:0]   other_push,
  input  logic [9:0]   other_arrival,
  input  logic         pop
);

  logic [1:0]   slot_valid;
  logic [511:0] slot_data [2];
  logic [6:0]   slot_bytes [2];
  logic [9:0]   slot_conn [2];
  logic         slot_cfg [2];
  logic         read_pointer;
  logic         write_pointer;
  logic         push;
  logic [1:0]   slot_push;
  logic [1:0]   slot_pop;
  logic [1:0]   valid_next;
  logic [1:0]   generation;
  logic [1:0]   older [2];
  logic [1:0]   older_generation [2];
  logic [1:0]   older_held [2];
  logic [1:0]   older_arrival;
  logic [1:0]   arrival_generation;
  logic [1:0]   blocked;

  assign push = rx_valid && rx_ready;
  assign slot_push[0] = push && !write_pointer;
  assign slot_push[1] = push && write_pointer;
  assign slot_pop[0] = pop && !read_pointer;
  assign slot_pop[1] = pop && read_pointer;
  assign valid_next = (slot_valid & ~slot_pop) | slot_push;
  assign queue_generation = generation;
  assign queue_present = slot_valid;
  assign queue_push = slot_push;

  // a beat waits for older beats of its connection still queued on the other port,
  // and port 1 also waits for a beat of that connection that port 0 takes in the same cycle
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      older_arrival[j] = other_valid[j] && other_conn[10*j +: 10] == rx_conn;
      arrival_generation[j] = other_generation[j];
      if (SECOND && other_push[j] && other_arrival == rx_conn) begin
        older_arrival[j] = 1'b1;
        arrival_generation[j] = !other_generation[j];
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
        if (slot_push[i]) begin
          older[i] <= older_arrival;
          older_generation[i] <= arrival_generation;
        end else begin
          older[i] <= older_held[i];
        end
      end
    end
  end

  // a mark is dropped for good once its beat has left, since the slot
  // generation repeats after two more beats
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      older_held[i] = older[i] & other_valid & ~(other_generation ^ older_generation[i]);
      blocked[i] = |older_held[i];
    end
  end

  // ready is registered, so it promises room for one beat in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      rx_ready <= enable && (valid_next != 2'b11);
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

    always_ff @(posedge slot_clock) begin
      data_held <= rx_data;
      bytes_held <= rx_bytes;
      conn_held <= rx_conn;
      cfg_held <= rx_cfg;
    end

    assign slot_data[i] = data_held;
    assign slot_bytes[i] = bytes_held;
    assign slot_conn[i] = conn_held;
    assign slot_cfg[i] = cfg_held;
  end

  assign head_valid = slot_valid[read_pointer] && !blocked[read_pointer];
  assign head_data = slot_data[read_pointer];
  assign head_bytes = slot_bytes[read_pointer];
  assign head_conn = slot_conn[read_pointer];
  assign head_cfg = slot_cfg[read_pointer];
  assign queue_valid = slot_valid & ~blocked;
  assign queue_conn = {slot_conn[1], slot_conn[0]};

endmodule
