module rxe_parser_crc_columns #(
  parameter int FIRST = 0,
  parameter int COUNT = 32
) (
  input  logic [31:0]          power,
  output logic [32*COUNT-1:0]  columns
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // bit k of a crc stands for x to the 31 - k, so column k is power times that
  function automatic logic [31:0] input_mask(input logic [4:0] column, input logic [4:0] output_bit);
    logic [31:0] state;
    logic [31:0] mask;
    for (int i = 0; i < 32; i++) begin
      state = 32'd1 << i;
      for (int k = 0; k < 31 - int'(column); k++) begin
        state = (state >> 1) ^ (POLYNOMIAL & {32{state[0]}});
      end
      mask[i] = state[output_bit];
    end
    return mask;
  endfunction

  for (genvar k = 0; k < COUNT; k++) begin : g_column
    for (genvar j = 0; j < 32; j++) begin : g_bit
      localparam logic [31:0] MASK = input_mask(5'(FIRST + k), 5'(j));

      assign columns[32*k + j] = ^(power & MASK);
    end
  end

endmodule
