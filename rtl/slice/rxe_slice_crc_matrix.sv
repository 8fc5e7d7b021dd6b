module rxe_slice_crc_matrix #(
  parameter int BYTES = 32
) (
  input  logic [5:0]   count,
  output logic [255:0] matrix
);

  localparam logic [15:0] POLY = 16'h8BB7;

  // row out_bit of the matrix that moves the CRC state over a number of zero bytes
  function automatic logic [15:0] advance_row(int shift, logic [3:0] out_bit);
    logic [15:0] row;
    logic [15:0] state;
    for (int in_bit = 0; in_bit < 16; in_bit++) begin
      state = 16'd1 << in_bit;
      for (int step = 0; step < 8 * shift; step++) begin
        state = {state[14:0], 1'b0} ^ ({16{state[15]}} & POLY);
      end
      row[in_bit] = state[out_bit];
    end
    return row;
  endfunction

  // constant rows, so that simulators evaluate the function once
  for (genvar out_bit = 0; out_bit < 16; out_bit++) begin : g_row
    logic [16*(BYTES+1)-1:0] rows;

    for (genvar shift = 0; shift <= BYTES; shift++) begin : g_shift
      localparam logic [15:0] ROW = advance_row(shift, 4'(out_bit));
      assign rows[16*shift+:16] = ROW & {16{count == 6'(shift)}};
    end

    always_comb begin
      matrix[16*out_bit+:16] = 16'd0;
      for (int shift = 0; shift <= BYTES; shift++) begin
        matrix[16*out_bit+:16] = matrix[16*out_bit+:16] | rows[16*shift+:16];
      end
    end
  end

endmodule
