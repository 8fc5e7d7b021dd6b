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
  output logic [SLICE_COUNT-1:0][127:0] slice_data
);

  logic         head_valid;
  logic         head_ready;
  logic [127:0] head_data;
  logic [1:0]   target;
  logic [SLICE_COUNT-1:0] slice_free;
  logic [SLICE_COUNT-1:0] load;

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

  // the head waits for its own slice, so beats keep their order
  assign target = head_data[127:126];
  assign slice_free = ~slice_valid | slice_ready;
  assign head_ready = slice_free[target];

  always_comb begin
    load = '0;
    load[target] = head_valid & slice_free[target];
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      if (!rst_n) begin
        slice_valid[slice] <= 1'b0;
      end else begin
        slice_valid[slice] <= load[slice] | (slice_valid[slice] & ~slice_ready[slice]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICE_COUNT; slice++) begin
      if (load[slice]) begin
        slice_data[slice] <= {2'b00, head_data[125:0]};
      end
    end
  end

endmodule
