module rxe_parser_row_pack (
  input  logic [1:0]  phase,
  input  logic [4:0]  position,
  input  logic        other,
  input  logic        bad_tag,
  input  logic        header_digest,
  input  logic        data_digest,
  input  logic [15:0] count,
  input  logic [16:0] count_high,
  input  logic [9:0]  tag,
  input  logic [31:0] crc,
  output logic [63:0] row
);

  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_DATA = 2'd2;
  localparam logic [1:0] PHASE_SKIP = 2'd3;

  // a cleared row reads as a closed connection
  always_comb begin
    row = '0;
    row[25:10] = count;
    case (phase)
      PHASE_DATA: begin
        row[61:59] = data_digest ? 3'd2 : 3'd1;
        row[58] = header_digest;
        row[57:26] = crc;
        row[9:0] = tag;
      end
      PHASE_SKIP: begin
        row[61:59] = data_digest ? 3'd4 : 3'd3;
        row[58] = header_digest;
        row[42:26] = count_high;
      end
      PHASE_HEADER: begin
        if (other) begin
          row[61:59] = 3'd7;
          row[58] = header_digest;
          row[57:53] = position;
          row[52] = data_digest;
          row[7:0] = tag[7:0];
        end else if (!header_digest) begin
          row[61:59] = 3'd5;
          row[57:53] = position;
          row[52] = data_digest;
          row[51] = bad_tag;
          row[9:0] = tag;
        end else if (bad_tag) begin
          row[61:59] = 3'd6;
          row[58] = 1'b1;
          row[57:26] = crc;
          row[5] = data_digest;
          row[4:0] = position;
        end else if (position >= 5'd12) begin
          row[63] = 1'b1;
          row[62:59] = 4'(position - 5'd12);
          row[58] = data_digest;
          row[57:26] = crc;
          row[9:0] = tag;
        end else begin
          row[62] = 1'b1;
          row[61:58] = position[3:0];
          row[57:26] = crc;
          row[9] = data_digest;
          row[7:0] = tag[7:0];
        end
      end
      default: row = '0;
    endcase
  end

endmodule
