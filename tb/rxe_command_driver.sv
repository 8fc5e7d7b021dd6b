module rxe_command_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data
);

  import rxe_model_pkg::*;

  initial begin
    valid = 1'b0;
    data = '0;
  end

  always @(posedge clk) begin
    bit busy;
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      busy = valid;
      if (valid && ready) begin
        model::take_command_beat();
        busy = 0;
      end
      if (!busy) begin
        valid <= 1'b0;
        if (command_queue.size() > 0 && !model::random_percent(STREAM_COMMAND, command_gap_percent)) begin
          valid <= 1'b1;
          data <= command_queue[0].data;
        end
      end
    end
  end

endmodule
