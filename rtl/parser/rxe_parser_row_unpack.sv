module rxe_parser_row_unpack (
  input  logic [63:0] row,
  output logic [1:0]  phase,
  output logic [4:0]  position,
  output logic        other,
  output logic        bad_tag,
  output logic        header_digest,
  output logic        data_digest,
  output logic [15:0] count,
  output logic [16:0] count_high,
  output logic [9:0]  tag,
  output logic [31:0] crc
);

  localparam logic [1:0] PHASE_CLOSED = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_DATA = 2'd2;
  localparam logic [1:0] PHASE_SKIP = 2'd3;

  always_comb begin
    phase = PHASE_CLOSED;
    position = '0;
    other = 1'b0;
    bad_tag = 1'b0;
    header_digest = 1'b0;
    data_digest = 1'b0;
    count = row[25:10];
    count_high = '0;
    tag = row[9:0];
    crc = row[57:26];

    // late header with its digest, then early header with its digest
    if (row[63]) begin
      phase = PHASE_HEADER;
      position = 5'd12 + {1'b0, row[62:59]};
      header_digest = 1'b1;
      data_digest = row[58];
    end else if (row[62]) begin
      phase = PHASE_HEADER;
      position = {1'b0, row[61:58]};
      header_digest = 1'b1;
      data_digest = row[9];
      tag = {2'b00, row[7:0]};
    end else begin
      case (row[61:59])
        3'd1, 3'd2: begin
          phase = PHASE_DATA;
          header_digest = row[58];
          data_digest = row[60];
        end
        3'd3, 3'd4: begin
          phase = PHASE_SKIP;
          header_digest = row[58];
          data_digest = row[61];
          count_high = row[42:26];
        end
        3'd5: begin
          phase = PHASE_HEADER;
          position = row[57:53];
          data_digest = row[52];
          bad_tag = row[51];
        end
        3'd6: begin
          phase = PHASE_HEADER;
          position = row[4:0];
          header_digest = 1'b1;
          data_digest = row[5];
          bad_tag = 1'b1;
        end
        3'd7: begin
          phase = PHASE_HEADER;
          position = row[57:53];
          other = 1'b1;
          header_digest = row[58];
          data_digest = row[52];
        end
        default: phase = PHASE_CLOSED;
      endcase
    end
  end

endmodule
