module rxe_pin_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             pin_valid,
  output logic             pin_ready,
  input  logic [WIDTH-1:0] pin_word,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_word
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_word;
  logic             accept;
  logic             main_free;
  logic             skid_valid_next;

  assign accept = pin_valid & pin_ready;
  assign main_free = ~out_valid | out_ready;
  assign skid_valid_next = main_free ? (skid_valid & accept) : (skid_valid | accept);

  // handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      pin_ready <= enable & ~skid_valid_next;
    end
  end

  // Both word registers take the pin word whether or not it is valid, so the
  // late pin valid steers none of them. A word taken without a transfer is
  // never marked valid.
  always_ff @(posedge clk) begin
    if (main_free) begin
      out_word <= skid_valid ? skid_word : pin_word;
    end
    if (!skid_valid) begin
      skid_word <= pin_word;
    end
  end

endmodule
