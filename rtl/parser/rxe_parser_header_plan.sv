module rxe_parser_header_plan (
  input  logic [4:0]  position,
  input  logic        other,
  input  logic        header_digest,
  input  logic        data_digest,
  input  logic [6:0]  available,
  input  logic [7:0]  first_byte,
  output logic        data_type,
  output logic [5:0]  header_length,
  output logic [6:0]  header_take,
  output logic [5:0]  header_end,
  output logic        header_done,
  output logic [27:0] present,
  output logic [6:0]  overhead
);

  import rxe_pkg::*;

  assign data_type = (position == 5'd0) ? (first_byte == PDU_H2C_DATA) : !other;
  assign header_length = !data_type ? 6'd8 : (header_digest ? 6'd28 : 6'd24);
  logic [5:0] header_need;

  assign header_need = header_length - {1'b0, position};
  assign overhead = {1'b0, header_length} + (data_digest ? 7'd4 : 7'd0);

  // the bounds are compared directly, to keep them off the take arithmetic
  logic [6:0] beat_end;

  assign beat_end = {2'b00, position} + available;
  assign header_done = (beat_end >= {1'b0, header_length});
  assign header_end = header_done ? header_length : beat_end[5:0];
  assign header_take = header_done ? {1'b0, header_need} : available;

  always_comb begin
    for (int k = 0; k < 28; k++) begin
      present[k] = ({1'b0, position} <= 6'(k)) && (7'(k) < beat_end) &&
                   (data_type ? (header_digest ? (k < 28) : (k < 24)) : (k < 8));
    end
  end

endmodule
