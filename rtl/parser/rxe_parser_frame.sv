module rxe_parser_frame (
  input  logic [1:0]   phase,
  input  logic [4:0]   position,
  input  logic         other,
  input  logic         bad_tag,
  input  logic         header_digest,
  input  logic         data_digest,
  input  logic [15:0]  count,
  input  logic [31:0]  power_count,
  input  logic [4:0]   count_compare,
  input  logic [15:0]  count_beyond,
  input  logic [31:0]  power_data,
  input  logic [9:0]   tag,
  input  logic [223:0] header,
  input  logic         plan_data_type,
  input  logic [5:0]   plan_length,
  input  logic [5:0]   plan_need,
  input  logic [6:0]   plan_take,
  input  logic [5:0]   plan_end,
  input  logic         plan_done,
  input  logic [27:0]  plan_present,
  input  logic [6:0]   plan_overhead,
  input  logic [6:0]   beat_bytes,
  input  logic [6:0]   start,
  input  logic [6:0]   available,
  input  logic         control,
  input  logic         control_open,
  input  logic         control_header_digest,
  input  logic         control_data_digest,
  output logic [1:0]   next_phase,
  output logic [4:0]   next_position,
  output logic         next_other,
  output logic         next_bad_tag,
  output logic         next_header_digest,
  output logic         next_data_digest,
  output logic [15:0]  next_count,
  output logic [9:0]   next_tag,
  output logic [6:0]   finish,
  output logic [6:0]   remaining,
  output logic         beat_done,
  output logic [6:0]   take,
  output logic         payload,
  output logic         offset,
  output logic [35:0]  offset_field,
  output logic         verdict,
  output logic         data_check,
  output logic         abort,
  output logic         header_check,
  output logic         abort_on_fail,
  output logic         connection_error,
  output logic         other_pdu,
  output logic         bad_tag_pdu,
  output logic         closed,
  output logic [6:0]   crc_length,
  output logic [31:0]  crc_power,
  output logic         crc_init,
  output logic         crc_final,
  output logic         crc_restart,
  output logic         header_digest_pass,
  output logic [31:0]  header_digest_bytes,
  output logic         data_digest_pass,
  output logic [1:0]   digest_first
);

  import rxe_pkg::*;

  localparam logic [1:0] PHASE_CLOSED = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_DATA = 2'd2;
  localparam logic [1:0] PHASE_SKIP = 2'd3;

  logic [7:0] header_byte [28];

  always_comb begin
    for (int k = 0; k < 28; k++) begin
      header_byte[k] = header[8*k +: 8];
    end
  end

  // header field decode, with the pass extent planned in the align cycle
  logic        data_type;
  logic [5:0]  header_length;
  logic [5:0]  header_need;
  logic [6:0]  header_take;
  logic [5:0]  header_end;
  logic        header_done;
  logic [27:0] present;
  logic [15:0] pdu_length;
  logic [15:0] body_length;
  logic [16:0] data_length;
  logic [9:0]  tag_update;
  logic        bad_tag_update;
  logic        header_error;
  logic        other_error;
  logic        length_error;
  logic [4:0]  header_crc_end;

  assign data_type = plan_data_type;
  assign header_length = plan_length;
  assign header_need = plan_need;
  assign header_take = plan_take;
  assign header_end = plan_end;
  assign header_done = plan_done;
  assign present = plan_present;

  assign pdu_length[7:0] = present[4] ? header_byte[4] : count[7:0];
  assign pdu_length[15:8] = present[5] ? header_byte[5] : count[15:8];
  assign body_length = pdu_length - {10'd0, header_length};
  assign data_length = {1'b0, pdu_length} - {10'd0, plan_overhead};
  assign length_error = data_length[16] || (data_length == 17'd0) || (data_length > 17'd65507);

  assign tag_update[7:0] = present[10] ? header_byte[10] : tag[7:0];
  assign tag_update[9:8] = present[11] ? header_byte[11][1:0] : tag[9:8];
  assign bad_tag_update = present[11] ? (header_byte[11][7:2] != 6'd0) : bad_tag;

  assign header_error =
    (present[1] && (header_byte[1][0] != header_digest || header_byte[1][1] != data_digest)) ||
    (present[2] && header_byte[2] != 8'd24) ||
    (present[3] && header_byte[3] != (header_digest ? 8'd28 : 8'd24)) ||
    (present[6] && header_byte[6] != 8'd0) ||
    (present[7] && header_byte[7] != 8'd0) ||
    (present[7] && length_error) ||
    (present[16] && header_byte[16] != data_length[7:0]) ||
    (present[17] && header_byte[17] != data_length[15:8]) ||
    (present[18] && header_byte[18] != 8'd0) ||
    (present[19] && header_byte[19] != 8'd0);

  assign other_error =
    (present[6] && header_byte[6] != 8'd0) ||
    (present[7] && header_byte[7] != 8'd0) ||
    (present[7] && pdu_length < 16'd8);

  assign header_crc_end = (header_end > 6'd24) ? 5'd24 : header_end[4:0];

  // data, digest and skip sections; the count after the pass is either the
  // count less the bytes left in the beat or the end of the section
  logic [3:0]  digest_bytes;
  logic        in_data;
  logic [6:0]  data_left;
  logic [6:0]  section_left;
  logic        section_covers;
  logic [6:0]  section_take;
  logic [15:0] count_left;
  logic        count_covers;
  logic        count_exceeds;
  logic        count_covers_digest;
  logic        count_exceeds_digest;

  assign digest_bytes = data_digest ? 4'd4 : 4'd0;
  // the count compares and the count less the rest of the beat come with the entry
  assign in_data = (phase == PHASE_DATA) && (data_digest ? count_compare[4] : (count != 16'd0));
  assign data_left = count[6:0] - {3'd0, digest_bytes};
  assign section_left = in_data ? data_left : count[6:0];
  assign count_covers = count_compare[0];
  assign count_exceeds = count_compare[1];
  assign count_covers_digest = count_compare[2];
  assign count_exceeds_digest = count_compare[3];
  assign section_covers = (in_data && data_digest) ? count_covers_digest : count_covers;
  assign section_take = section_covers ? available : section_left;
  assign count_left = section_covers ? count_beyond : (in_data ? {12'd0, digest_bytes} : 16'd0);

  always_comb begin
    next_phase = phase;
    next_position = position;
    next_other = other;
    next_bad_tag = bad_tag;
    next_header_digest = header_digest;
    next_data_digest = data_digest;
    next_count = count;
    next_tag = tag;
    take = 7'd0;
    payload = 1'b0;
    offset = 1'b0;
    verdict = 1'b0;
    data_check = 1'b0;
    abort = 1'b0;
    header_check = 1'b0;
    abort_on_fail = 1'b0;
    connection_error = 1'b0;
    other_pdu = 1'b0;
    bad_tag_pdu = 1'b0;
    closed = 1'b0;
    crc_length = 7'd0;
    crc_init = 1'b0;
    crc_final = 1'b0;
    crc_restart = 1'b0;
    header_digest_pass = 1'b0;
    data_digest_pass = 1'b0;
    digest_first = 2'(4 - count[2:0]);

    if (control) begin
      abort = (phase == PHASE_DATA) ||
              (phase == PHASE_HEADER && !other && !bad_tag && position > 5'd12);
      next_phase = control_open ? PHASE_HEADER : PHASE_CLOSED;
      next_position = '0;
      next_other = 1'b0;
      next_bad_tag = 1'b0;
      next_header_digest = control_header_digest;
      next_data_digest = control_data_digest;
      next_count = '0;
    end else begin
      case (phase)
        PHASE_HEADER: begin
          take = header_take;
          header_digest_pass = 1'b1;
          crc_init = (position == 5'd0);
          crc_length = (data_type && position < 5'd24) ? 7'(header_crc_end - position) : 7'd0;
          crc_final = data_type && header_digest && position < 5'd24 && header_end >= 6'd24;
          if (data_type ? header_error : other_error) begin
            connection_error = 1'b1;
            abort = data_type && !bad_tag && position > 5'd12;
            next_phase = PHASE_CLOSED;
          end else if (!header_done) begin
            offset = data_type && !bad_tag_update && (|present[15:12]);
            next_position = header_end[4:0];
            next_other = !data_type;
            next_bad_tag = data_type && bad_tag_update;
            next_count = pdu_length;
            next_tag = tag_update;
          end else begin
            offset = data_type && !bad_tag_update && (|present[15:12]);
            header_check = data_type && header_digest;
            abort_on_fail = !bad_tag_update && position > 5'd12;
            crc_restart = data_type;
            other_pdu = !data_type;
            bad_tag_pdu = data_type && bad_tag_update;
            next_position = '0;
            next_other = 1'b0;
            next_bad_tag = 1'b0;
            next_count = body_length;
            next_tag = tag_update;
            if (data_type && !bad_tag_update) begin
              next_phase = PHASE_DATA;
            end else if (body_length != 16'd0) begin
              next_phase = PHASE_SKIP;
            end
          end
        end
        PHASE_DATA: begin
          take = section_take;
          next_count = count_left;
          if (in_data) begin
            payload = 1'b1;
            crc_length = section_take;
            crc_final = data_digest && !count_exceeds_digest;
          end else begin
            data_digest_pass = data_digest;
            if (count_left == 16'd0) begin
              verdict = 1'b1;
              data_check = data_digest;
              next_phase = PHASE_HEADER;
              next_position = '0;
            end
          end
        end
        PHASE_SKIP: begin
          take = section_take;
          next_count = count_left;
          if (count_left == 16'd0) begin
            next_phase = PHASE_HEADER;
            next_position = '0;
          end
        end
        default: begin
          take = available;
          closed = 1'b1;
        end
      endcase
    end
  end

  // datao lanes and header digest lanes
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      offset_field[8*j +: 8] = present[12+j] ? header_byte[12+j] : 8'd0;
      offset_field[32+j] = present[12+j];
      header_digest_bytes[8*j +: 8] = present[24+j] ? header_byte[24+j] : 8'd0;
    end
  end

  // power of x for the crc bytes, looked up from each length source in parallel;
  // the powers of the count come with the entry
  logic [31:0] power_header;
  logic [31:0] power_available;

  rxe_parser_crc_advance u_power_header (
    .bytes (7'((data_type && position < 5'd24) ? 7'(header_crc_end - position) : 7'd0)),
    .power (power_header)
  );

  rxe_parser_crc_advance u_power_available (
    .bytes (available),
    .power (power_available)
  );

  always_comb begin
    crc_power = 32'h80000000;
    if (!control && phase == PHASE_HEADER) begin
      crc_power = power_header;
    end else if (!control && in_data) begin
      crc_power = section_covers ? power_available : (data_digest ? power_data : power_count);
    end
  end

  // the beat ends with this pass unless a zero-byte verdict pass still follows
  always_comb begin
    case (phase)
      PHASE_HEADER: beat_done = (available <= {1'b0, header_need});
      PHASE_DATA: begin
        if (!in_data) begin
          beat_done = count_covers;
        end else if (data_digest) begin
          beat_done = count_covers_digest;
        end else begin
          beat_done = count_exceeds;
        end
      end
      PHASE_SKIP: beat_done = count_covers;
      default: beat_done = 1'b1;
    endcase
    if (control) begin
      beat_done = 1'b1;
    end
  end

  always_comb begin
    case (phase)
      PHASE_HEADER: remaining = available - header_take;
      PHASE_CLOSED: remaining = 7'd0;
      default: remaining = section_covers ? 7'd0 : available - section_left;
    endcase
  end

  assign finish = (phase == PHASE_CLOSED || (phase != PHASE_HEADER && section_covers)) ? beat_bytes : start + take;

endmodule
