module rxe_pd_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [511:0] in_data,
  input  logic [6:0]   in_bytes,
  input  logic [1:0]   in_slice,
  input  logic [7:0]   in_slot,
  input  logic [9:0]   in_conn,
  input  logic [1:0]   in_verdict,
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic [1:0]   out_slice,
  output logic [7:0]   out_slot,
  output logic [9:0]   out_conn,
  output logic [1:0]   out_verdict
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_kind <= in_kind;
      out_data <= in_data;
      out_bytes <= in_bytes;
      out_slice <= in_slice;
      out_slot <= in_slot;
      out_conn <= in_conn;
      out_verdict <= in_verdict;
    end
  end

endmodule
