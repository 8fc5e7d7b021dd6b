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

  // two command registers beside each slice
  for (genvar slice = 0; slice < SLICE_COUNT; slice++) begin : g_stage
    logic         full;
    logic         spare_full;
    logic         taken;
    logic         free;
    logic [125:0] word;
    logic [125:0] spare;

    assign free = ~full | slice_ready[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full <= 1'b0;
        spare_full <= 1'b0;
        taken <= 1'b0;
      end else begin
        if (free) begin
          full <= spare_full | deliver[slice];
        end
        spare_full <= free ? (spare_full & deliver[slice]) : (spare_full | deliver[slice]);
        taken <= full & slice_ready[slice];
      end
    end

    // The word registers take the head whenever they could need it, so that
    // deliver, which comes across the die, steers only the two valid bits.
    always_ff @(posedge clk) begin
      if (free) begin
        word <= spare_full ? spare : head_data[125:0];
      end
      if (free | ~spare_full) begin
        spare <= head_data[125:0];
      end
    end

    assign returned[slice] = taken;
    assign slice_valid[slice] = full;
    assign slice_data[slice] = {2'b00, word};
  end

endmodule
