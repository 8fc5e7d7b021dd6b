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

  rxe_pin_skid #(
    .WIDTH (128)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sweep_done),
    .pin_valid (cmd_valid),
    .pin_ready (cmd_ready),
    .pin_word  (cmd_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_word  (head_data)
  );

  // fence requests
  // Every beat B places a fence in its slice's gearbox stream a fixed time after its transfer at
  // the pins, however long it then waits for its slice. The delay gives the parser room to pass
  // on the beats accepted before it.
  localparam int FENCE_STAGES = 9;

  logic [FENCE_STAGES-1:0] fence_valid;
  logic [1:0]              fence_slice [FENCE_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_valid <= '0;
    end else begin
      fence_valid <= {fence_valid[FENCE_STAGES-2:0], cmd_valid & cmd_ready & cmd_data[125]};
    end
  end

  always_ff @(posedge clk) begin
    fence_slice[0] <= cmd_data[127:126];
    for (int stage = 1; stage < FENCE_STAGES; stage++) begin
      fence_slice[stage] <= fence_slice[stage-1];
    end
  end

  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_fence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fence[slice] <= 1'b0;
      end else begin
        fence[slice] <= fence_valid[FENCE_STAGES-1] & (fence_slice[FENCE_STAGES-1] == 2'(slice));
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
