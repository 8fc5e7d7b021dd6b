module rxe_slice_crc16 #(
  parameter int BYTES = 32
) (
  input  logic [8*BYTES-1:0] data,
  output logic [15:0]        crc
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // each data bit adds a fixed column, so every output bit is one XOR tree
  function automatic logic [8*BYTES-1:0] tap_mask(logic [3:0] out_bit);
    logic [8*BYTES-1:0] mask;
    logic [15:0]        state;
    for (int lane = 0; lane < BYTES; lane++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        state = 16'd1 << (8 + bit_index);
        for (int step = 0; step < 8 * (BYTES - lane); step++) begin
          state = {state[14:0], 1'b0} ^ ({16{state[15]}} & POLY);
        end
        mask[8*lane+bit_index] = state[out_bit];
      end
    end
    return mask;
  endfunction

  for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_bit
    localparam logic [8*BYTES-1:0] MASK = tap_mask(4'(out_bit));

    assign crc[out_bit] = ^(data & MASK);
  end

endmodule
