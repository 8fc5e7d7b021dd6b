module rxe_parser_crc_group #(
  parameter int REWIND_BYTES = 8
) (
  input  logic [63:0] data,
  output logic [31:0] remainder
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // remainder of each set bit of the group, zero initial state, then taken back
  // by the bytes from the group's end to 64 bytes past the window's start
  function automatic logic [2047:0] unit_remainders();
    logic [31:0]   state;
    logic [2047:0] columns;
    for (int position = 0; position < 64; position++) begin
      state = '0;
      for (int i = 0; i < 64; i++) begin
        state = (state >> 1) ^ (POLYNOMIAL & {32{state[0] ^ (i == position)}});
      end
      for (int i = 0; i < 8 * REWIND_BYTES; i++) begin
        state = ((state ^ (POLYNOMIAL & {32{state[31]}})) << 1) | {31'd0, state[31]};
      end
      columns[32*position +: 32] = state;
    end
    return columns;
  endfunction

  localparam logic [2047:0] COLUMNS = unit_remainders();

  function automatic logic [63:0] input_mask(input logic [4:0] output_bit);
    logic [63:0] mask;
    for (int position = 0; position < 64; position++) begin
      mask[position] = COLUMNS[32*position + int'(output_bit)];
    end
    return mask;
  endfunction

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [63:0] MASK = input_mask(5'(j));

    assign remainder[j] = ^(data & MASK);
  end

endmodule
