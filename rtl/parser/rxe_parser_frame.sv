module rxe_parser_frame (
  input  logic [1:0]   phase,
  input  logic [4:0]   position,
  input  logic         other,
  input  logic         bad_tag,
  input  logic         header_digest,
  input  logic         data_digest,
  input  logic [15:0]  count,
  input  logic [16:0]  count_high,
  input  logic [4:0]   count_compare,
  input  logic [15:0]  count_beyond,
  input  logic [9:0]   tag,
  input  logic         check_fail,
  input  logic [15:0]  check_pdu_length,
  input  logic [15:0]  check_body_length,
  input  logic [16:0]  check_count_high,
  input  logic [9:0]   check_tag,
  input  logic         check_bad_tag,
  input  logic         check_offset,
  input  logic         plan_data_type,
  input  logic         plan_last,
  input  logic [6:0]   plan_finish,
  input  logic [6:0]   plan_remaining,
  input  logic [6:0]   plan_take,
  input  logic [5:0]   plan_end,
  input  logic         plan_done,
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
  output logic [16:0]  next_count_high,
  output logic [9:0]   next_tag,
  output logic [9:0]   pass_tag,
  output logic [6:0]   finish,
  output logic [6:0]   remaining,
  output logic         beat_done,
  output logic [6:0]   take,
  output logic         payload,
  output logic         offset,
  output logic         verdict,
  output logic         data_check,
  output logic         abort,
  output logic         header_check,
  output logic         abort_on_fail,
  output logic         connection_error,
  output logic         other_pdu,
  output logic         bad_tag_pdu,
  output logic         closed,
  output logic [1:0]   crc_source,
  output logic         crc_init,
  output logic         crc_final,
  output logic         crc_restart,
  output logic         header_digest_pass,
  output logic         data_digest_pass,
  output logic [1:0]   digest_first
);

  import rxe_pkg::*;

  localparam logic [1:0] PHASE_CLOSED = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;
  localparam logic [1:0] PHASE_DATA = 2'd2;
  localparam logic [1:0] PHASE_SKIP = 2'd3;

  // the header fields are checked in the cycle before the header pass, since
  // they depend only on the beat and on entry fields that its passes alone change
  logic        data_type;
  logic [6:0]  header_take;
  logic [5:0]  header_end;
  logic        header_done;

  assign data_type = plan_data_type;
  assign header_take = plan_take;
  assign header_end = plan_end;
  assign header_done = plan_done;

  // the tag of the pass's own beats skips the header checks, because a failed
  // header sends a beat only when its tag bytes came in an earlier pass
  assign pass_tag = (!control && phase == PHASE_HEADER) ? check_tag : tag;

  // data, digest and skip sections; the count after the pass is either the
  // count less the bytes left in the beat or the end of the section
  logic [3:0]  digest_bytes;
  logic        in_data;
  logic [6:0]  data_left;
  logic [6:0]  section_left;
  logic        section_covers;
  logic [6:0]  section_take;
  logic [15:0] count_left;
  logic        high_left;
  logic        high_borrow;
  logic [15:0] skip_left;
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

  // a long skip counts the bytes above count in units of 32,768 and keeps bit
  // 15 of count set meanwhile, so every pass covers its beat and the compares
  // stay 16 bits wide. only bit 15 of the skip count takes the high count, on
  // the data side of its select
  assign high_left = (count_high != 17'd0);
  assign high_borrow = high_left && !count_beyond[15];
  assign skip_left[15] = section_covers ? (count_beyond[15] || high_left) : 1'b0;
  assign skip_left[14:0] = count_left[14:0];

  always_comb begin
    next_phase = phase;
    next_position = position;
    next_other = other;
    next_bad_tag = bad_tag;
    next_header_digest = header_digest;
    next_data_digest = data_digest;
    next_count = count;
    next_count_high = count_high;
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
    crc_source = 2'd0;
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
      next_count_high = '0;
    end else begin
      case (phase)
        PHASE_HEADER: begin
          take = header_take;
          header_digest_pass = 1'b1;
          crc_init = (position == 5'd0);
          crc_source = 2'd1;
          crc_final = data_type && header_digest && position < 5'd24 && header_end >= 6'd24;
          if (check_fail) begin
            connection_error = 1'b1;
            abort = data_type && !bad_tag && position > 5'd12;
            next_phase = PHASE_CLOSED;
          end else if (!header_done) begin
            offset = data_type && !check_bad_tag && check_offset;
            next_position = header_end[4:0];
            next_other = !data_type;
            next_bad_tag = data_type && check_bad_tag;
            next_count = check_pdu_length;
            next_tag = check_tag;
          end else begin
            offset = data_type && !check_bad_tag && check_offset;
            header_check = data_type && header_digest;
            abort_on_fail = !check_bad_tag && position > 5'd12;
            crc_restart = data_type;
            other_pdu = !data_type;
            bad_tag_pdu = data_type && check_bad_tag;
            next_position = '0;
            next_other = 1'b0;
            next_bad_tag = 1'b0;
            next_count = check_body_length;
            next_count_high = check_count_high;
            next_tag = check_tag;
            if (data_type && !check_bad_tag) begin
              next_phase = PHASE_DATA;
            end else if (check_body_length != 16'd0) begin
              next_phase = PHASE_SKIP;
            end
          end
        end
        PHASE_DATA: begin
          take = section_take;
          next_count = count_left;
          if (in_data) begin
            payload = 1'b1;
            crc_source = section_covers ? 2'd2 : 2'd3;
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
          next_count = skip_left;
          if (high_borrow) begin
            next_count_high = count_high - 17'd1;
          end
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

  // the beat ends with this pass unless a zero-byte verdict pass still follows
  always_comb begin
    case (phase)
      PHASE_HEADER: beat_done = plan_last;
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

  // the ends of the pass are summed from registers for each kind of section and
  // chosen last, so the adders stay off the section decode. they matter only
  // while the beat goes on
  logic [6:0] finish_header;
  logic [6:0] finish_data;
  logic [6:0] finish_count;
  logic [6:0] remaining_header;
  logic [6:0] remaining_data;
  logic [6:0] remaining_count;

  assign finish_header = plan_finish;
  assign finish_data = start + data_left;
  assign finish_count = start + count[6:0];
  assign remaining_header = plan_remaining;
  assign remaining_data = available - data_left;
  assign remaining_count = available - count[6:0];

  always_comb begin
    case (phase)
      PHASE_HEADER: remaining = remaining_header;
      PHASE_CLOSED: remaining = 7'd0;
      default: remaining = section_covers ? 7'd0 : (in_data ? remaining_data : remaining_count);
    endcase
  end

  always_comb begin
    if (phase == PHASE_HEADER) begin
      finish = finish_header;
    end else if (phase == PHASE_CLOSED || section_covers) begin
      finish = beat_bytes;
    end else begin
      finish = in_data ? finish_data : finish_count;
    end
  end

endmodule
