module rxe_reset_sync
  import rxe_pkg::*;
(
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n,
  output logic sweep_done
);

  localparam int COUNT_BITS = $clog2(CLEAR_CYCLES);

  logic [COUNT_BITS-1:0] sweep_count;

  rxe_sync u_sync (
    .clk      (clk),
    .async_in (rst_n_pin),
    .sync_out (rst_n)
  );

  // clear sweep, as long as the sweep of every partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 1'b1;
      sweep_done <= &sweep_count;
    end
  end

endmodule
