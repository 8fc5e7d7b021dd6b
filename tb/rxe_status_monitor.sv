module rxe_status_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        judge,
  input  logic        valid,
  output logic        ready,
  input  logic [63:0] data
);

  import rxe_model_pkg::*;

  logic        held;
  logic [63:0] held_data;

  initial begin
    ready = 1'b0;
    held = 1'b0;
    held_data = '0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      held <= 1'b0;
    end else begin
      if (judge && held && (!valid || data != held_data)) begin
        model::fail($sformatf("sts_valid or sts_data changed before its handshake (held %016x)", held_data));
      end
      if (valid && ready) begin
        model::check_status(data);
      end
      held <= valid && !ready;
      held_data <= data;
      ready <= model::random_percent(STREAM_STATUS, status_ready_percent);
    end
  end

endmodule
