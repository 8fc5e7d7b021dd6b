module rxe_command_dist
  import rxe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        sweep_done,
  input  logic                        cmd_valid,
  output logic                        cmd_ready,
  input  logic [127:0]                cmd_data,
  output logic [SLICE_COUNT-1:0]      slice_valid,
  input  logic [SLICE_COUNT-1:0]      slice_ready,
  output logic [SLICE_COUNT-1:0][127:0] slice_data,
  output logic                        load_mark,
  output logic [1:0]                  load_slice,
  input  logic                        load_fence,
  output logic [SLICE_COUNT-1:0]      fence
);

  logic                        head_valid;
  logic                        head_ready;
  logic [127:0]                head_data;
  logic [1:0]                  target;
  logic [SLICE_COUNT-1:0][1:0] credit;
  logic [SLICE_COUNT-1:0]      has_credit;
  logic [SLICE_COUNT-1:0]      deliver;
  logic [SLICE_COUNT-1:0]      returned;
  logic                        mark_room;

  rxe_pin_skid #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sweep_done & mark_room),
    .pin_valid (cmd_valid),
    .pin_ready (cmd_ready),
    .pin_word  (cmd_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_word  (head_data)
  );

  // load marks and fences
  // Beat B of every load sends a mark into the parser, which answers with load_fence once every
  // beat that reached its input ports before the mark has left it. The answers come in mark
  // order, so the slice of each outstanding mark waits in a queue here. The parser holds four
  // marks, and the pins stop taking commands while three or more are outstanding, since one more
  // may transfer in the cycle that cmd_ready falls.
  localparam int MARKS = 4;

  logic                    mark_now;
  logic                    fence_arrived;
  logic [2:0]              marks_out;
  logic [1:0]              mark_slice [MARKS];
  logic [1:0]              mark_write;
  logic [1:0]              mark_read;

  assign mark_now = cmd_valid & cmd_ready & cmd_data[125];
  assign mark_room = (marks_out <= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_mark <= 1'b0;
      fence_arrived <= 1'b0;
      marks_out <= '0;
      mark_write <= '0;
      mark_read <= '0;
    end else begin
      load_mark <= mark_now;
      fence_arrived <= load_fence;
      if (mark_now) begin
        mark_write <= mark_write + 2'd1;
      end
      if (fence_arrived) begin
        mark_read <= mark_read + 2'd1;
      end
      if (mark_now & ~fence_arrived) begin
        marks_out <= marks_out + 3'd1;
      end else if (~mark_now & fence_arrived) begin
        marks_out <= marks_out - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_slice <= cmd_data[127:126];
    if (mark_now) begin
      mark_slice[mark_write] <= cmd_data[127:126];
    end
  end

  // The fence reaches its gearbox with the delay of a beat that leaves the parser together with
  // load_fence. Neither stream carries one in that cycle, so the ticket counts every beat that
  // left before the fence and none after.
  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_fence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fence[slice] <= 1'b0;
      end else begin
        fence[slice] <= fence_arrived & (mark_slice[mark_read] == 2'(slice));
      end
    end
  end

  // the head waits for its own slice, so beats keep their order
  assign target = head_data[127:126];
  assign head_ready = has_credit[target];

  always_comb begin
    deliver = '0;
    deliver[target] = head_valid & has_credit[target];
  end

  // Two credits per slice stage, each returned a cycle after the slice takes
  // a beat. The head never looks at a slice's cmd_ready, because that path
  // would span the die.
  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_credit
    assign has_credit[slice] = credit[slice] != 2'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[slice] <= 2'd2;
      end else if (deliver[slice] != returned[slice]) begin
        credit[slice] <= deliver[slice] ? credit[slice] - 2'd1 : credit[slice] + 2'd1;
      end
    end
  end

  // two command registers beside each slice, read in turn
  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_stage
    logic         full;
    logic         taken;
    logic         take;
    logic [1:0]   held;
    logic [1:0]   held_next;
    logic         write_entry;
    logic         read_entry;
    logic [125:0] entry [2];

    assign take = full & slice_ready[slice];

    always_comb begin
      held_next = held;
      if (deliver[slice]) begin
        held_next[write_entry] = 1'b1;
      end
      if (take) begin
        held_next[read_entry] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 1'b0;
        taken <= 1'b0;
        held <= 2'b00;
        write_entry <= 1'b0;
        read_entry <= 1'b0;
      end else begin
        full <= |held_next;
        taken <= take;
        held <= held_next;
        if (deliver[slice]) begin
          write_entry <= ~write_entry;
        end
        if (take) begin
          read_entry <= ~read_entry;
        end
      end
    end

    // An entry that holds no beat takes the head in every cycle, so that neither the deliver bit,
    // which comes across the die, nor the slice's cmd_ready steers the word registers.
    for (genvar index = 0; index < 2; index++) begin : g_entry
      always_ff @(posedge clk) begin
        if (!held[index]) begin
          entry[index] <= head_data[125:0];
        end
      end
    end

    assign returned[slice] = taken;
    assign slice_valid[slice] = full;
    assign slice_data[slice] = {2'b00, entry[read_entry]};
  end

endmodule
