module rxe_parser_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [511:0] head_data,
  input  logic [6:0]   head_bytes,
  input  logic [9:0]   head_conn,
  input  logic         head_cfg,
  input  logic         head_control,
  input  logic         head_bad,
  input  logic         head_slot,
  input  logic [1:0]   queue_valid,
  input  logic [19:0]  queue_conn,
  output logic         head_pop,

  output logic         read_request,
  output logic [9:0]   read_conn,
  input  logic         read_grant,
  input  logic [63:0]  read_data,
  output logic         drain_request,
  output logic [9:0]   drain_conn,
  output logic [63:0]  drain_row,
  input  logic         drain_grant,

  input  logic [9:0]   peer_conn,
  input  logic         peer_search,
  output logic         peer_cache_hit,
  output logic         peer_hold,
  output logic [63:0]  peer_cache_row,
  input  logic         peer_cache_take,
  output logic         peer_wb_hit,
  output logic [63:0]  peer_wb_row,
  input  logic         peer_wb_take,

  output logic [9:0]   search_conn,
  output logic         search_active,
  input  logic         other_cache_hit,
  input  logic         other_hold,
  input  logic [63:0]  other_cache_row,
  output logic         other_cache_take,
  input  logic         other_wb_hit,
  input  logic [63:0]  other_wb_row,
  output logic         other_wb_take,

  output logic         beat_push,
  output logic [1:0]   beat_kind,
  output logic [511:0] beat_data,
  output logic [6:0]   beat_bytes,
  output logic [9:0]   beat_tag,
  output logic [9:0]   beat_conn,
  output logic [1:0]   beat_verdict,
  output logic [4:0]   beat_number,
  input  logic         beat_space,

  output logic         request_push,
  output logic [56:0]  request,
  input  logic         request_space,

  output logic [6:0]   events,

  output logic [4:0]   oldest
);

  import rxe_pkg::*;

  localparam logic [1:0] PHASE_CLOSED = 2'd0;
  localparam logic [1:0] PHASE_HEADER = 2'd1;

  localparam logic [2:0] FILL_IDLE = 3'd0;
  localparam logic [2:0] FILL_SEARCH = 3'd1;
  localparam logic [2:0] FILL_READ = 3'd2;
  localparam logic [2:0] FILL_DATA = 3'd3;
  localparam logic [2:0] FILL_WRITE = 3'd4;

  logic advance;
  logic [2:0] stage_advance;
  logic [2:0] k_valid_copy;
  logic [2:0] k_cfg_copy;
  logic beat_valid;

  // context cache entries
  logic [3:0]  entry_valid;
  logic [9:0]  entry_conn [4];
  logic [1:0]  entry_rank [4];
  logic [1:0]  entry_phase [4];
  logic [4:0]  entry_position [4];
  logic        entry_other [4];
  logic        entry_bad_tag [4];
  logic        entry_header_digest [4];
  logic        entry_data_digest [4];
  logic [15:0] entry_count [4];
  logic [16:0] entry_count_high [4];
  logic [9:0]  entry_tag [4];
  logic [31:0] entry_crc [4];

  // beat register
  logic         b_valid;
  logic [511:0] b_data;
  logic [6:0]   b_bytes;
  logic [9:0]   b_conn;
  logic [1:0]   b_entry;
  logic [3:0]   b_select;
  logic         b_cfg;
  logic         b_control;
  logic [6:0]   b_start;
  logic [5:0]   b_start_lane [32];
  logic         b_first;
  logic [1:0]   b_aligned;
  logic [5:0]   b_shift [14];
  logic [6:0]   b_available;
  logic [6:0]   b_available_entry [4];
  logic [3:0]   b_pick [6];
  logic [3:0]   b_group_pick [8];
  logic [3:0]   b_length_pick [9];
  logic [3:0]   lane_load;
  logic [3:0]   b_align_pick [2];
  logic [7:0]   b_first_byte;
  logic [4:0]   b_position;
  logic         b_other;
  logic         b_header_digest;
  logic         b_data_digest;
  logic [15:0]  b_count;
  logic [9:0]   b_tag;
  logic         b_bad_tag;
  logic [223:0] b_header;
  logic         plan_data_type;
  logic [5:0]   plan_length;
  logic         plan_last;
  logic [6:0]   plan_finish;
  logic [6:0]   plan_remaining;
  logic [6:0]   plan_take;
  logic [5:0]   plan_end;
  logic         plan_done;
  logic [27:0]  plan_present;
  logic [6:0]   plan_overhead;
  logic         check_clock;
  logic         check_fail;
  logic [15:0]  check_pdu_length;
  logic [15:0]  check_body_length;
  logic [16:0]  check_count_high;
  logic [9:0]   check_tag;
  logic         check_bad_tag;
  logic         check_offset;
  logic [35:0]  check_offset_field;
  logic [31:0]  check_digest_bytes;

  // pass stages
  logic         d1_valid;
  logic         d1_dead;
  logic [1:0]   d1_entry;
  logic [9:0]   d1_conn;
  logic [9:0]   d1_tag;
  logic         d1_cfg;
  logic         d1_control;
  logic         d1_first;
  logic [6:0]   d1_take;
  logic         d1_payload;
  logic         d1_offset;
  logic [35:0]  d1_offset_field;
  logic         d1_verdict;
  logic         d1_data_check;
  logic         d1_abort;
  logic         d1_header_check;
  logic         d1_abort_on_fail;
  logic         d1_connection_error;
  logic         d1_other_pdu;
  logic         d1_bad_tag_pdu;
  logic         d1_closed;
  logic [63:0]  d1_mask;
  logic [6:0]   d1_length;
  logic [31:0]  d1_advance;
  logic [3:0]   d1_select;
  logic         d1_crc_init;
  logic         d1_crc_final;
  logic         d1_crc_restart;
  logic         d1_header_digest_pass;
  logic [31:0]  d1_header_digest_bytes;
  logic         d1_data_digest_pass;
  logic [1:0]   d1_digest_first;
  logic [511:0] d1_data;

  logic         w_valid;
  logic         w_dead;
  logic [1:0]   w_entry;
  logic [3:0]   w_select;
  logic [9:0]   w_conn;
  logic [9:0]   w_tag;
  logic         w_cfg;
  logic         w_control;
  logic         w_first;
  logic [6:0]   w_take;
  logic         w_payload;
  logic         w_offset;
  logic         w_verdict;
  logic         w_data_check;
  logic         w_abort;
  logic         w_header_check;
  logic         w_abort_on_fail;
  logic         w_connection_error;
  logic         w_other_pdu;
  logic         w_bad_tag_pdu;
  logic         w_closed;
  logic         w_crc_init;
  logic         w_crc_final;
  logic         w_crc_restart;
  logic         w_header_digest_pass;
  logic [31:0]  w_header_digest_bytes;
  logic         w_data_digest_pass;
  logic [1:0]   w_digest_first;
  logic [255:0] w_partial;
  logic [511:0] w_aligned;
  logic [31:0]  w_advance [8];
  logic [31:0]  w_window;
  logic [1023:0] w_columns;

  logic         d2_valid;
  logic         d2_dead;
  logic [1:0]   d2_entry;
  logic [3:0]   d2_pick [4];
  logic [3:0]   d2_start;
  logic [9:0]   d2_conn;
  logic [9:0]   d2_tag;
  logic         d2_cfg;
  logic         d2_control;
  logic         d2_first;
  logic [6:0]   d2_take;
  logic         d2_payload;
  logic         d2_offset;
  logic         d2_verdict;
  logic         d2_data_check;
  logic         d2_abort;
  logic         d2_header_check;
  logic         d2_abort_on_fail;
  logic         d2_connection_error;
  logic         d2_other_pdu;
  logic         d2_bad_tag_pdu;
  logic         d2_closed;
  logic         d2_crc_final;
  logic         d2_crc_restart;
  logic         d2_header_digest_pass;
  logic [31:0]  d2_header_digest_bytes;
  logic         d2_data_digest_pass;
  logic [1:0]   d2_digest_first;
  logic [31:0]  d2_window;
  logic [1023:0] d2_columns;
  logic [511:0] d2_aligned;

  logic         k_valid;
  logic         k_dead;
  logic [1:0]   k_entry;
  logic [9:0]   k_conn;
  logic [9:0]   k_tag;
  logic         k_cfg;
  logic         k_first;
  logic [6:0]   k_take;
  logic         k_payload;
  logic         k_offset;
  logic         k_verdict;
  logic         k_data_check;
  logic         k_abort;
  logic         k_header_check;
  logic         k_abort_on_fail;
  logic         k_connection_error;
  logic         k_other_pdu;
  logic         k_bad_tag_pdu;
  logic         k_closed;
  logic [31:0]  k_value;
  logic [511:0] k_aligned;

  // fill and write-back
  logic [2:0]   fill_state;
  logic [1:0]   fill_victim;
  logic [9:0]   fill_conn;
  logic [63:0]  fill_row;
  logic         fill_held;
  logic [3:0]   fill_target;
  logic         fill_from_bank;
  logic [1:0]   wb_valid;
  logic [9:0]   wb_conn [2];
  logic [63:0]  wb_row [2];
  logic         wb_older;

  // entry use
  assign fill_held = (fill_state == FILL_READ) || (fill_state == FILL_DATA) || (fill_state == FILL_WRITE);

  logic [3:0] busy;
  logic [3:0] queued;
  logic [3:0] locked;
  logic [3:0] release_ok;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      busy[e] = (b_valid && !b_cfg && b_entry == 2'(e)) ||
                (d1_valid && !d1_cfg && d1_entry == 2'(e)) ||
                (w_valid && !w_cfg && w_entry == 2'(e)) ||
                (d2_valid && !d2_cfg && d2_entry == 2'(e)) ||
                (k_valid && !k_cfg && k_entry == 2'(e));
      queued[e] = (queue_valid[0] && queue_conn[9:0] == entry_conn[e]) ||
                  (queue_valid[1] && queue_conn[19:10] == entry_conn[e]);
      locked[e] = fill_held && fill_victim == 2'(e);
      release_ok[e] = !busy[e] && !queued[e] && !locked[e];
    end
  end

  // head lookup
  logic       head_lookup;
  logic [3:0] head_match;
  logic       head_hit;
  logic [1:0] head_entry;
  logic       head_ready;
  logic       b_free;
  logic       b_load;
  logic       beat_done;
  logic       f_align;
  logic       f_pass;

  assign head_lookup = head_valid && !head_bad && (!head_cfg || head_control);

  // both queue slots are compared, and the head's copy of the read pointer
  // picks one, so the compare starts from registers
  logic [3:0] slot_match [2];

  always_comb begin
    head_entry = 2'd0;
    for (int e = 0; e < 4; e++) begin
      slot_match[0][e] = entry_valid[e] && entry_conn[e] == queue_conn[9:0];
      slot_match[1][e] = entry_valid[e] && entry_conn[e] == queue_conn[19:10];
      head_match[e] = head_slot ? slot_match[1][e] : slot_match[0][e];
      if (head_match[e]) begin
        head_entry = 2'(e);
      end
    end
  end

  assign head_hit = |head_match;
  assign head_ready = head_valid && !head_bad && ((head_cfg && !head_control) || head_hit);
  assign b_free = !b_valid || (advance && f_pass && beat_done);
  assign b_load = head_ready && b_free;
  assign head_pop = b_load || (head_valid && head_bad);

  // framing
  logic [1:0]  s_phase;
  logic [4:0]  s_position;
  logic        s_other;
  logic        s_header_digest;
  logic        s_data_digest;
  logic [9:0]  s_tag;
  logic [15:0] s_count;
  logic        s_bad_tag;
  logic [4:0]  entry_count_compare [4];
  logic [15:0] entry_count_beyond [4];

  logic [7:0] b_available_digest [4];

  // crc bytes of each entry's section, beside the framing
  logic [6:0]  entry_section_bytes [4];

  for (genvar e = 0; e < 4; e++) begin : g_compare
    assign entry_section_bytes[e] = entry_count[e][6:0] - (entry_data_digest[e] ? 7'd4 : 7'd0);

    // compares against the rest of the beat: covers, exceeds, and both with a digest
    assign b_available_digest[e] = {1'b0, b_available_entry[e]} + 8'd4;
    assign entry_count_compare[e][0] = (entry_count[e] >= {9'd0, b_available_entry[e]});
    assign entry_count_compare[e][1] = (entry_count[e] > {9'd0, b_available_entry[e]});
    assign entry_count_compare[e][2] = (entry_count[e] >= {8'd0, b_available_digest[e]});
    assign entry_count_compare[e][3] = (entry_count[e] > {8'd0, b_available_digest[e]});
    assign entry_count_compare[e][4] = (entry_count[e] > 16'd4);
    assign entry_count_beyond[e] = entry_count[e] - {9'd0, b_available_entry[e]};
  end

  // the entry is selected by a one-hot copy of b_entry to keep the loop short
  always_comb begin
    s_phase = '0;
    s_position = '0;
    s_other = 1'b0;
    s_header_digest = 1'b0;
    s_data_digest = 1'b0;
    s_tag = '0;
    s_count = '0;
    s_bad_tag = 1'b0;
    for (int e = 0; e < 4; e++) begin
      s_phase = s_phase | (entry_phase[e] & {2{b_select[e]}});
      s_position = s_position | (entry_position[e] & {5{b_align_pick[0][e]}});
      s_count = s_count | (entry_count[e] & {16{b_align_pick[1][e]}});
      s_bad_tag = s_bad_tag | (entry_bad_tag[e] & b_align_pick[1][e]);
      s_other = s_other | (entry_other[e] & b_align_pick[1][e]);
      s_header_digest = s_header_digest | (entry_header_digest[e] & b_align_pick[1][e]);
      s_data_digest = s_data_digest | (entry_data_digest[e] & b_align_pick[1][e]);
      s_tag = s_tag | (entry_tag[e] & {10{b_align_pick[1][e]}});
    end
  end

  logic [1:0]  n_phase [4];
  logic [4:0]  n_position [4];
  logic        n_other [4];
  logic        n_bad_tag [4];
  logic        n_header_digest [4];
  logic        n_data_digest [4];
  logic [15:0] n_count [4];
  logic [16:0] n_count_high [4];
  logic [9:0]  n_tag;
  logic [6:0]  f_finish;
  logic [6:0]  f_remaining;
  logic        f_beat_done;
  logic [6:0]  f_take;
  logic        f_payload;
  logic        f_offset;
  logic        f_verdict;
  logic        f_data_check;
  logic        f_abort;
  logic        f_header_check;
  logic        f_abort_on_fail;
  logic        f_connection_error;
  logic        f_other_pdu;
  logic        f_bad_tag_pdu;
  logic        f_closed;
  logic        f_crc_init;
  logic        f_crc_final;
  logic        f_crc_restart;
  logic        f_header_digest_pass;
  logic        f_data_digest_pass;
  logic [1:0]  f_digest_first;

  // every entry frames the pass from its own state, and the pass results are
  // selected afterwards, so the entry select is off the framing loop
  localparam int FRAME_BITS = 10 + 7 + 7 + 1 + 7 + 1 + 1 + 9 + 3 + 1 + 1 + 2;

  logic [FRAME_BITS-1:0] frame_result [4];
  logic [FRAME_BITS-1:0] frame_picked;
  logic [9:0]            entry_next_tag [4];
  logic [9:0]            entry_pass_tag [4];
  logic [6:0]            entry_finish [4];
  logic                  entry_done [4];
  logic [1:0]            entry_source [4];

  for (genvar e = 0; e < 4; e++) begin : g_frame
    logic [6:0]  finish;
    logic [6:0]  remaining;
    logic        pass_done;
    logic [6:0]  take;
    logic        payload;
    logic        offset;
    logic        verdict;
    logic        data_check;
    logic        abort;
    logic        header_check;
    logic        abort_on_fail;
    logic        connection_error;
    logic        other_pdu;
    logic        bad_tag_pdu;
    logic        closed;
    logic [1:0]  crc_source;
    logic        crc_init;
    logic        crc_final;
    logic        crc_restart;
    logic        header_digest_pass;
    logic        data_digest_pass;
    logic [1:0]  digest_first;

    rxe_parser_frame u_frame (
      .phase                 (entry_phase[e]),
      .position              (entry_position[e]),
      .other                 (entry_other[e]),
      .bad_tag               (entry_bad_tag[e]),
      .header_digest         (entry_header_digest[e]),
      .data_digest           (entry_data_digest[e]),
      .count                 (entry_count[e]),
      .count_high            (entry_count_high[e]),
      .count_compare         (entry_count_compare[e]),
      .count_beyond          (entry_count_beyond[e]),
      .tag                   (entry_tag[e]),
      .check_fail            (check_fail),
      .check_pdu_length      (check_pdu_length),
      .check_body_length     (check_body_length),
      .check_count_high      (check_count_high),
      .check_tag             (check_tag),
      .check_bad_tag         (check_bad_tag),
      .check_offset          (check_offset),
      .plan_data_type        (plan_data_type),
      .plan_last             (plan_last),
      .plan_finish           (plan_finish),
      .plan_remaining        (plan_remaining),
      .plan_take             (plan_take),
      .plan_end              (plan_end),
      .plan_done             (plan_done),
      .beat_bytes            (b_bytes),
      .start                 (b_start),
      .available             (b_available_entry[e]),
      .control               (b_control),
      .control_open          (b_data[0]),
      .control_header_digest (b_data[1]),
      .control_data_digest   (b_data[2]),
      .next_phase            (n_phase[e]),
      .next_position         (n_position[e]),
      .next_other            (n_other[e]),
      .next_bad_tag          (n_bad_tag[e]),
      .next_header_digest    (n_header_digest[e]),
      .next_data_digest      (n_data_digest[e]),
      .next_count            (n_count[e]),
      .next_count_high       (n_count_high[e]),
      .next_tag              (entry_next_tag[e]),
      .pass_tag              (entry_pass_tag[e]),
      .finish                (finish),
      .remaining             (remaining),
      .beat_done             (pass_done),
      .take                  (take),
      .payload               (payload),
      .offset                (offset),
      .verdict               (verdict),
      .data_check            (data_check),
      .abort                 (abort),
      .header_check          (header_check),
      .abort_on_fail         (abort_on_fail),
      .connection_error      (connection_error),
      .other_pdu             (other_pdu),
      .bad_tag_pdu           (bad_tag_pdu),
      .closed                (closed),
      .crc_source            (crc_source),
      .crc_init              (crc_init),
      .crc_final             (crc_final),
      .crc_restart           (crc_restart),
      .header_digest_pass    (header_digest_pass),
      .data_digest_pass      (data_digest_pass),
      .digest_first          (digest_first)
    );

    assign entry_finish[e] = finish;
    assign entry_done[e] = pass_done;
    assign entry_source[e] = crc_source;
    assign frame_result[e] = {entry_pass_tag[e], finish, remaining, pass_done, take, payload, offset,
                              verdict, data_check, abort, header_check, abort_on_fail,
                              connection_error, other_pdu, bad_tag_pdu, closed,
                              crc_init, crc_final, crc_restart, header_digest_pass,
                              data_digest_pass, digest_first};
  end

  // pass results by the copies of the entry select, a few bits per copy
  always_comb begin
    frame_picked = '0;
    for (int i = 0; i < FRAME_BITS; i++) begin
      for (int e = 0; e < 4; e++) begin
        frame_picked[i] = frame_picked[i] | (frame_result[e][i] & b_pick[i / 24][e]);
      end
    end
  end

  // the crc bytes of a pass are the header bytes before the digest, the rest of
  // the beat, or the rest of the section. their count and byte mask are formed
  // for all three beside the framing, and the pass result chooses. the power of
  // x for the count is looked up in stage d1
  function automatic logic [63:0] byte_mask(input logic [6:0] length);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = 7'(i) < length;
    end
    return mask;
  endfunction

  logic [6:0]  length_section;
  logic [63:0] mask_section;
  logic [63:0] mask_available;
  logic [63:0] mask_header;
  logic [4:0]  header_crc_end;
  logic [6:0]  header_crc_bytes;

  always_comb begin
    length_section = '0;
    mask_section = '0;
    for (int e = 0; e < 4; e++) begin
      length_section = length_section | (entry_section_bytes[e] & {7{b_pick[5][e]}});
      mask_section = mask_section | (byte_mask(entry_section_bytes[e]) & {64{b_pick[5][e]}});
    end
  end

  assign header_crc_end = (plan_end > 6'd24) ? 5'd24 : plan_end[4:0];
  assign header_crc_bytes = (plan_data_type && b_position < 5'd24) ? 7'(header_crc_end - b_position) : 7'd0;
  assign mask_available = byte_mask(b_available);
  assign mask_header = byte_mask(header_crc_bytes);

  // the count and each group of the mask choose through their own entry select
  logic [6:0]  pass_length;
  logic [7:0]  copy_mask [8];

  always_comb begin
    for (int c = 0; c < 9; c++) begin
      logic [1:0] source;
      source = '0;
      for (int e = 0; e < 4; e++) begin
        source = source | (entry_source[e] & {2{b_length_pick[c][e]}});
      end
      if (c == 8) begin
        case (source)
          2'd1: pass_length = header_crc_bytes;
          2'd2: pass_length = b_available;
          2'd3: pass_length = length_section;
          default: pass_length = 7'd0;
        endcase
      end else begin
        case (source)
          2'd1: copy_mask[c] = mask_header[8*c +: 8];
          2'd2: copy_mask[c] = mask_available[8*c +: 8];
          2'd3: copy_mask[c] = mask_section[8*c +: 8];
          default: copy_mask[c] = 8'd0;
        endcase
      end
    end
  end

  assign {n_tag, f_finish, f_remaining, f_beat_done, f_take, f_payload, f_offset,
          f_verdict, f_data_check, f_abort, f_header_check, f_abort_on_fail,
          f_connection_error, f_other_pdu, f_bad_tag_pdu, f_closed,
          f_crc_init, f_crc_final, f_crc_restart, f_header_digest_pass,
          f_data_digest_pass, f_digest_first} = frame_picked;

  // a header pass takes a cycle for its shift, one to align and plan its bytes
  // and one to decode them
  assign f_align = b_valid && !b_cfg && !b_control && s_phase == PHASE_HEADER && b_aligned != 2'd3;
  assign f_pass = b_valid && !f_align;

  assign beat_done = b_cfg || f_beat_done;

  logic [223:0] align_bytes;
  logic         align_data_type;
  logic [5:0]   align_length;
  logic [6:0]   align_take;
  logic [5:0]   align_end;
  logic         align_done;
  logic [27:0]  align_present;
  logic [6:0]   align_overhead;

  // one copy of the shift for each two header bytes
  always_comb begin
    for (int q = 0; q < 14; q++) begin
      align_bytes[16*q +: 16] = 16'(({b_data, b_data} >> {b_shift[q], 3'b000}) >> (16 * q));
    end
  end

  // the entry fields of a header pass are held from its first cycle, since only
  // its own passes change them
  rxe_parser_header_plan u_plan (
    .position      (b_position),
    .other         (b_other),
    .header_digest (b_header_digest),
    .data_digest   (b_data_digest),
    .available     (b_available),
    .first_byte    (b_first_byte),
    .data_type     (align_data_type),
    .header_length (align_length),
    .header_take   (align_take),
    .header_end    (align_end),
    .header_done   (align_done),
    .present       (align_present),
    .overhead      (align_overhead)
  );

  // header digest check and kills
  logic k_live;
  logic value_zero;
  logic header_fail;
  logic data_fail;
  logic kill;
  logic same_d2;
  logic same_d1;
  logic same_w;
  logic stop_w;
  logic kill_w;
  logic clear_w;
  logic same_f;
  logic stop_d2;
  logic stop_d1;
  logic kill_d2;
  logic kill_d1;
  logic kill_f;
  logic clear_d2;
  logic clear_d1;
  logic clear_f;
  logic close_entry;

  assign k_live = k_valid && !k_dead;
  assign value_zero = (k_value == 32'd0);
  assign header_fail = k_live && k_header_check && !value_zero;
  assign data_fail = k_live && k_data_check && !value_zero;
  assign kill = header_fail && advance;

  // passes behind a failed header die up to the next connection control
  assign same_d2 = d2_valid && !d2_cfg && d2_entry == k_entry;
  assign same_w = w_valid && !w_cfg && w_entry == k_entry;
  assign same_d1 = d1_valid && !d1_cfg && d1_entry == k_entry;
  assign same_f = f_pass && !b_cfg && b_entry == k_entry;
  assign stop_d2 = same_d2 && d2_control;
  assign stop_w = same_w && w_control;
  assign stop_d1 = same_d1 && d1_control;
  assign kill_d2 = kill && same_d2 && !d2_control;
  assign kill_w = kill && same_w && !w_control && !stop_d2;
  assign kill_d1 = kill && same_d1 && !d1_control && !stop_d2 && !stop_w;
  assign kill_f = kill && same_f && !b_control && !stop_d2 && !stop_w && !stop_d1;
  assign clear_d2 = kill && stop_d2;
  assign clear_w = kill && stop_w && !stop_d2;
  assign clear_d1 = kill && stop_d1 && !stop_d2 && !stop_w;
  assign clear_f = kill && same_f && b_control && !stop_d2 && !stop_w && !stop_d1;
  assign close_entry = kill && !stop_d2 && !stop_w && !stop_d1 && !(same_f && b_control);

  // output beat
  logic abort_beat;
  logic verdict_beat;
  logic offset_beat;
  logic payload_beat;

  assign abort_beat = k_live && (k_abort || (header_fail && k_abort_on_fail));
  assign verdict_beat = k_live && k_verdict;
  assign offset_beat = k_live && k_offset && !header_fail;
  assign payload_beat = k_live && k_payload;
  assign beat_valid = abort_beat || verdict_beat || offset_beat || payload_beat;
  assign beat_kind = (abort_beat || verdict_beat) ? KIND_VERDICT : (offset_beat ? KIND_OFFSET : KIND_PAYLOAD);
  assign beat_verdict = abort_beat ? VERDICT_ABORT : (data_fail ? VERDICT_DIGEST : VERDICT_GOOD);
  assign beat_bytes = payload_beat ? k_take : 7'd0;
  assign beat_data = k_aligned;
  assign beat_tag = k_tag;
  assign beat_conn = k_conn;

  assign request_push = advance && k_valid && k_cfg;
  assign request = {k_aligned[63:56], k_aligned[48:0]};

  // both spaces are registered, so advance is early enough to enable every stage
  assign advance = !k_valid || (beat_space && (!k_cfg || request_space));

  // copies of the stage K flags give each later stage its own copy of advance,
  // because advance enables every register of the pass stages
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      stage_advance[c] = !k_valid_copy[c] || (beat_space && (!k_cfg_copy[c] || request_space));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (!rst_n) begin
        k_valid_copy[c] <= 1'b0;
      end else if (stage_advance[c]) begin
        k_valid_copy[c] <= d2_valid;
      end
      if (stage_advance[c] && d2_valid) begin
        k_cfg_copy[c] <= d2_cfg;
      end
    end
  end
  assign beat_push = advance && beat_valid;

  // events, at most one of each kind a cycle
  always_comb begin
    events = '0;
    if (advance) begin
      events[EVENT_HDGST] = header_fail;
      events[EVENT_DDGST] = data_fail;
      events[EVENT_CONN] = header_fail || (k_live && k_connection_error);
      events[EVENT_OTHER] = k_live && k_other_pdu;
      events[EVENT_BAD_TTAG] = k_live && k_bad_tag_pdu && !header_fail;
      events[EVENT_CLOSED] = k_valid && k_first && (k_dead || k_closed);
    end
    events[EVENT_BAD_BEAT] = head_valid && head_bad;
  end

  // beat register load and passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_aligned <= 2'd0;
      b_available <= '0;
      b_first <= 1'b0;
      b_bytes <= '0;
      b_conn <= '0;
      b_entry <= '0;
      b_select <= '0;
      b_cfg <= 1'b0;
      b_control <= 1'b0;
    end else if (b_load) begin
      b_valid <= 1'b1;
      b_aligned <= 2'd0;
      b_first <= 1'b1;
      b_bytes <= head_bytes;
      b_available <= head_bytes;
      b_conn <= head_conn;
      b_entry <= head_entry;
      b_select <= head_cfg && !head_control ? 4'd0 : head_match;
      b_cfg <= head_cfg && !head_control;
      b_control <= head_control;
    end else if (advance && f_pass) begin
      b_aligned <= 2'd0;
      b_first <= 1'b0;
      b_available <= f_remaining;
      if (beat_done) begin
        b_valid <= 1'b0;
      end
    end else if (advance && f_align) begin
      b_aligned <= b_aligned + 2'd1;
    end
  end

  // the fields of a header pass load in every cycle. they are used only in
  // the later cycles of the pass, and none of their sources changes before it
  always_ff @(posedge clk) begin
    for (int q = 0; q < 14; q++) begin
      b_shift[q] <= b_start_lane[q] - 6'(s_position);
    end
    b_first_byte <= 8'(b_data >> {b_start_lane[0], 3'b000});
    b_position <= s_position;
    b_other <= s_other;
    b_header_digest <= s_header_digest;
    b_data_digest <= s_data_digest;
    b_count <= s_count;
    b_tag <= s_tag;
    b_bad_tag <= s_bad_tag;
  end

  // copies of the rest of the beat for each entry, and of the entry select for
  // the pass results. each group of copies loads by its own copy of b_load,
  // formed from its own select of the pass results
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (lane_load[1]) begin
        b_available_entry[e] <= head_bytes;
      end else if (advance && f_pass) begin
        b_available_entry[e] <= f_remaining;
      end
    end
    for (int c = 0; c < 6; c++) begin
      if (lane_load[0]) begin
        b_pick[c] <= head_cfg && !head_control ? 4'd0 : head_match;
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (lane_load[k % 4]) begin
        b_group_pick[k] <= head_cfg && !head_control ? 4'd0 : head_match;
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (lane_load[3]) begin
        b_align_pick[c] <= head_cfg && !head_control ? 4'd0 : head_match;
      end
    end
    for (int c = 0; c < 9; c++) begin
      if (lane_load[2]) begin
        b_length_pick[c] <= head_cfg && !head_control ? 4'd0 : head_match;
      end
    end
  end

  // a beat starts at byte 0, so the start clears whenever the register is empty
  // or its last pass leaves, and the start stays off b_load. the copies keep the
  // fan-out of the byte shifters off the framing loop
  logic       start_clear;
  logic [6:0] lane_finish [8];
  logic [7:0] lane_clear;

  assign start_clear = !b_valid || (advance && f_pass && beat_done);

  // each group of four copies takes the pass end through its own entry select
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic done;
      lane_finish[k] = '0;
      done = b_cfg;
      for (int e = 0; e < 4; e++) begin
        lane_finish[k] = lane_finish[k] | (entry_finish[e] & {7{b_group_pick[k][e]}});
        done = done | (entry_done[e] & b_group_pick[k][e]);
      end
      lane_clear[k] = !b_valid || (advance && f_pass && done);
    end
  end

  assign lane_load = {4{head_ready}} & lane_clear[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_start <= '0;
    end else if (start_clear) begin
      b_start <= '0;
    end else if (advance && f_pass) begin
      b_start <= f_finish;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 32; q++) begin
      if (lane_clear[q / 4]) begin
        b_start_lane[q] <= '0;
      end else if (advance && f_pass) begin
        b_start_lane[q] <= lane_finish[q / 4][5:0];
      end
    end
  end

  logic b_header_clock;

  // two data buffers: the head beat is copied into the spare one while it waits,
  // so b_load only flips the pointer and stays off the wide data registers
  logic         b_current;
  logic [15:0]  b_current_lane;
  logic [511:0] b_buffer [2];

  // copies of the pointer select the buffer, four bytes each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_current <= 1'b0;
      b_current_lane <= '0;
    end else begin
      if (b_load) begin
        b_current <= !b_current;
      end
      if (lane_load[1]) begin
        b_current_lane <= ~b_current_lane;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic         buffer_clock;
    logic [511:0] buffer_held;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_valid && b_current != 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffer_held <= head_data;
    end

    assign b_buffer[i] = buffer_held;
  end

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      b_data[32*q +: 32] = b_current_lane[q] ? b_buffer[1][32*q +: 32] : b_buffer[0][32*q +: 32];
    end
  end

  rxe_clock_gate u_b_header_gate (
    .clk         (clk),
    .enable      (advance && f_align && b_aligned == 2'd1),
    .test_enable (scan_en),
    .gated_clk   (b_header_clock)
  );

  always_ff @(posedge b_header_clock) begin
    b_header <= align_bytes;
    plan_data_type <= align_data_type;
    plan_length <= align_length;
    plan_take <= align_take;
    plan_end <= align_end;
    plan_done <= align_done;
    plan_present <= align_present;
    plan_overhead <= align_overhead;
  end

  // header field checks, in the third cycle of a header pass
  logic [7:0]  header_byte [28];
  logic [31:0] pdu_length;
  logic [16:0] data_length;
  logic [15:0] body_length;
  logic        length_error;
  logic        header_error;
  logic        other_error;
  logic        skip_long;

  always_comb begin
    for (int k = 0; k < 28; k++) begin
      header_byte[k] = b_header[8*k +: 8];
    end
  end

  // an other type keeps PLEN byte 6 in the tag field while its header is split
  assign pdu_length[7:0] = plan_present[4] ? header_byte[4] : b_count[7:0];
  assign pdu_length[15:8] = plan_present[5] ? header_byte[5] : b_count[15:8];
  assign pdu_length[23:16] = plan_present[6] ? header_byte[6] : b_tag[7:0];
  assign pdu_length[31:24] = header_byte[7];
  assign data_length = {1'b0, pdu_length[15:0]} - {10'd0, plan_overhead};
  assign length_error = data_length[16] || (data_length == 17'd0) || (data_length > 17'd65507);

  assign header_error =
    (plan_present[1] && (header_byte[1][0] != b_header_digest || header_byte[1][1] != b_data_digest)) ||
    (plan_present[2] && header_byte[2] != 8'd24) ||
    (plan_present[3] && header_byte[3] != (b_header_digest ? 8'd28 : 8'd24)) ||
    (plan_present[6] && header_byte[6] != 8'd0) ||
    (plan_present[7] && header_byte[7] != 8'd0) ||
    (plan_present[7] && length_error) ||
    (plan_present[16] && header_byte[16] != data_length[7:0]) ||
    (plan_present[17] && header_byte[17] != data_length[15:8]) ||
    (plan_present[18] && header_byte[18] != 8'd0) ||
    (plan_present[19] && header_byte[19] != 8'd0);

  assign other_error = plan_present[7] && pdu_length < 32'd8;

  // a skip of 65,536 bytes or more starts with bit 15 of the count set, and
  // the high count takes the rest, (PLEN - 8 - 32,768) / 32,768
  assign skip_long = !plan_data_type && pdu_length[31:16] != 16'd0;
  assign body_length = pdu_length[15:0] - {10'd0, plan_length};

  rxe_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (advance && f_align && b_aligned == 2'd2),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_fail <= plan_data_type ? header_error : other_error;
    check_pdu_length <= pdu_length[15:0];
    check_body_length <= {body_length[15] || skip_long, body_length[14:0]};
    check_count_high <= skip_long ? 17'((pdu_length - 32'd32776) >> 15) : 17'd0;
    check_tag[7:0] <= plan_present[10] ? header_byte[10] : (plan_data_type ? b_tag[7:0] : pdu_length[23:16]);
    check_tag[9:8] <= plan_present[11] ? header_byte[11][1:0] : b_tag[9:8];
    check_bad_tag <= plan_present[11] ? (header_byte[11][7:2] != 6'd0) : b_bad_tag;
    check_offset <= |plan_present[15:12];
    plan_last <= (b_available == plan_take);
    plan_finish <= b_start + plan_take;
    plan_remaining <= b_available - plan_take;
    for (int j = 0; j < 4; j++) begin
      check_offset_field[8*j +: 8] <= plan_present[12+j] ? header_byte[12+j] : 8'd0;
      check_offset_field[32+j] <= plan_present[12+j];
      check_digest_bytes[8*j +: 8] <= plan_present[24+j] ? header_byte[24+j] : 8'd0;
    end
  end

  // stage d1: pass record
  logic d1_load;
  logic d1_data_clock;

  // the record loads on every advance, because d1_valid marks it and the
  // previous record has moved on by then, so f_pass stays off the enables
  assign d1_load = stage_advance[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else if (stage_advance[0]) begin
      d1_valid <= f_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_load) begin
      d1_dead <= kill_f;
      d1_entry <= b_entry;
      d1_conn <= b_conn;
      d1_tag <= n_tag;
      d1_cfg <= b_cfg;
      d1_control <= b_control;
      d1_first <= b_first;
      d1_take <= f_take;
      d1_payload <= !b_cfg && f_payload;
      d1_offset <= !b_cfg && f_offset;
      d1_offset_field <= check_offset_field;
      d1_verdict <= !b_cfg && f_verdict;
      d1_data_check <= !b_cfg && f_data_check;
      d1_abort <= !b_cfg && f_abort && !clear_f;
      d1_header_check <= !b_cfg && f_header_check;
      d1_abort_on_fail <= f_abort_on_fail;
      d1_connection_error <= !b_cfg && f_connection_error;
      d1_other_pdu <= !b_cfg && f_other_pdu;
      d1_bad_tag_pdu <= !b_cfg && f_bad_tag_pdu;
      d1_closed <= !b_cfg && f_closed;
      d1_length <= b_cfg ? 7'd0 : pass_length;
      for (int g = 0; g < 8; g++) begin
        d1_mask[8*g +: 8] <= b_cfg ? 8'd0 : copy_mask[g];
      end
      d1_select <= b_select;
      d1_crc_init <= f_crc_init;
      d1_crc_final <= f_crc_final;
      d1_crc_restart <= f_crc_restart;
      d1_header_digest_pass <= f_header_digest_pass;
      d1_header_digest_bytes <= check_digest_bytes;
      d1_data_digest_pass <= f_data_digest_pass;
      d1_digest_first <= f_digest_first;
    end
  end

  rxe_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (advance && b_valid),
    .test_enable (scan_en),
    .gated_clk   (d1_data_clock)
  );

  always_ff @(posedge d1_data_clock) begin
    for (int q = 0; q < 32; q++) begin
      d1_data[16*q +: 16] <= 16'((b_data >> {b_start_lane[q], 3'b000}) >> (16 * q));
    end
  end

  // stage d1: crc groups and the power matrix
  logic [511:0] d1_masked;
  logic [255:0] d1_partial;
  logic [511:0]  d1_aligned;

  rxe_parser_crc_advance u_advance (
    .bytes (d1_length),
    .power (d1_advance)
  );

  // the pass bytes are left-aligned, so the crc bytes are the first ones
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      d1_masked[8*i +: 8] = d1_mask[i] ? d1_data[8*i +: 8] : 8'd0;
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group
    rxe_parser_crc_group #(
      .REWIND_BYTES (8 + 8 * g)
    ) u_group (
      .data      (d1_masked[64*g +: 64]),
      .remainder (d1_partial[32*g +: 32])
    );
  end

  assign d1_aligned = d1_offset ? {476'd0, d1_offset_field} : d1_data;

  // stage w: window sum and power matrix
  logic w_load;
  logic w_clock;

  assign w_load = stage_advance[1] && d1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else if (stage_advance[1]) begin
      w_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_dead <= d1_dead || kill_d1;
      w_entry <= d1_entry;
      w_select <= d1_select;
      w_conn <= d1_conn;
      w_tag <= d1_tag;
      w_cfg <= d1_cfg;
      w_control <= d1_control;
      w_first <= d1_first;
      w_take <= d1_take;
      w_payload <= d1_payload;
      w_offset <= d1_offset;
      w_verdict <= d1_verdict;
      w_data_check <= d1_data_check;
      w_abort <= d1_abort && !clear_d1;
      w_header_check <= d1_header_check;
      w_abort_on_fail <= d1_abort_on_fail;
      w_connection_error <= d1_connection_error;
      w_other_pdu <= d1_other_pdu;
      w_bad_tag_pdu <= d1_bad_tag_pdu;
      w_closed <= d1_closed;
      w_crc_init <= d1_crc_init;
      w_crc_final <= d1_crc_final;
      w_crc_restart <= d1_crc_restart;
      w_header_digest_pass <= d1_header_digest_pass;
      w_header_digest_bytes <= d1_header_digest_bytes;
      w_data_digest_pass <= d1_data_digest_pass;
      w_digest_first <= d1_digest_first;
    end
  end

  rxe_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_partial <= d1_partial;
    w_aligned <= d1_aligned;
    for (int c = 0; c < 8; c++) begin
      w_advance[c] <= d1_advance;
    end
  end

  // stage d2
  logic d2_load;
  logic d2_clock;

  assign d2_load = stage_advance[2] && w_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else if (stage_advance[2]) begin
      d2_valid <= w_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_load) begin
      d2_dead <= w_dead || kill_w;
      d2_entry <= w_entry;
      for (int q = 0; q < 4; q++) begin
        d2_pick[q] <= w_select & {4{!w_crc_init}};
        d2_start[q] <= w_crc_init;
      end
      d2_conn <= w_conn;
      d2_tag <= w_tag;
      d2_cfg <= w_cfg;
      d2_control <= w_control;
      d2_first <= w_first;
      d2_take <= w_take;
      d2_payload <= w_payload;
      d2_offset <= w_offset;
      d2_verdict <= w_verdict;
      d2_data_check <= w_data_check;
      d2_abort <= w_abort && !clear_w;
      d2_header_check <= w_header_check;
      d2_abort_on_fail <= w_abort_on_fail;
      d2_connection_error <= w_connection_error;
      d2_other_pdu <= w_other_pdu;
      d2_bad_tag_pdu <= w_bad_tag_pdu;
      d2_closed <= w_closed;
      d2_crc_final <= w_crc_final;
      d2_crc_restart <= w_crc_restart;
      d2_header_digest_pass <= w_header_digest_pass;
      d2_header_digest_bytes <= w_header_digest_bytes;
      d2_data_digest_pass <= w_data_digest_pass;
      d2_digest_first <= w_digest_first;
    end
  end

  rxe_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d2_load),
    .test_enable (scan_en),
    .gated_clk   (d2_clock)
  );

  always_ff @(posedge d2_clock) begin
    d2_window <= w_window;
    d2_aligned <= w_aligned;
    d2_columns <= w_columns;
  end

  // stage w: balanced sum of the group remainders, and the matrix with each
  // copy of the power driving four of its columns
  assign w_window = ((w_partial[31:0] ^ w_partial[63:32]) ^ (w_partial[95:64] ^ w_partial[127:96])) ^
                    ((w_partial[159:128] ^ w_partial[191:160]) ^ (w_partial[223:192] ^ w_partial[255:224]));

  for (genvar c = 0; c < 8; c++) begin : g_columns
    rxe_parser_crc_columns #(
      .FIRST (4 * c),
      .COUNT (4)
    ) u_columns (
      .power   (w_advance[c]),
      .columns (w_columns[128*c +: 128])
    );
  end

  // stage d2: running crc, closed in one cycle per pass
  logic [31:0] d2_old [4];
  logic [31:0] d2_term;
  logic [31:0] d2_window_carried;
  logic [31:0] d2_carried;
  logic [31:0] d2_digest;
  logic [31:0] d2_value;
  logic        d2_write;

  // the matrix is linear, so the old crc and the window are multiplied apart
  // and the window's product joins after the loop's own product. the old crc
  // is selected four times, once for each eight bits of the product, by its
  // own copy of the entry select
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      d2_old[q] = {32{d2_start[q]}};
      for (int e = 0; e < 4; e++) begin
        d2_old[q] = d2_old[q] | (entry_crc[e] & {32{d2_pick[q][e]}});
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [31:0] row;
      for (int k = 0; k < 32; k++) begin
        row[k] = d2_columns[32*k + j];
      end
      d2_carried[j] = ^(d2_old[j / 8] & row);
      d2_window_carried[j] = ^(d2_window & row);
    end
  end

  logic [31:0] d2_digest_lanes;
  logic [6:0]  d2_digest_end;

  assign d2_digest_lanes = d2_aligned[31:0] << {d2_digest_first, 3'b000};
  assign d2_digest_end = {5'd0, d2_digest_first} + d2_take;

  always_comb begin
    d2_digest = '0;
    if (d2_header_digest_pass) begin
      d2_digest = d2_header_digest_bytes;
    end else if (d2_data_digest_pass) begin
      for (int j = 0; j < 4; j++) begin
        if (2'(j) >= d2_digest_first && 7'(j) < d2_digest_end) begin
          d2_digest[8*j +: 8] = d2_digest_lanes[8*j +: 8];
        end
      end
    end
  end

  // the window product, the final inversion and the digest bytes fold into one term
  assign d2_term = d2_window_carried ^ d2_digest ^ {32{d2_crc_final}};
  assign d2_value = d2_carried ^ d2_term;
  assign d2_write = advance && d2_valid && !d2_dead && !kill_d2 && !d2_cfg && !d2_control;

  // stage k
  logic k_load;
  logic k_clock;

  assign k_load = stage_advance[2] && d2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_valid <= 1'b0;
    end else if (advance) begin
      k_valid <= d2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (k_load) begin
      k_dead <= d2_dead || kill_d2;
      k_entry <= d2_entry;
      k_conn <= d2_conn;
      k_tag <= d2_tag;
      k_cfg <= d2_cfg;
      k_first <= d2_first;
      k_take <= d2_take;
      k_payload <= d2_payload;
      k_offset <= d2_offset;
      k_verdict <= d2_verdict;
      k_data_check <= d2_data_check;
      k_abort <= d2_abort && !clear_d2;
      k_header_check <= d2_header_check;
      k_abort_on_fail <= d2_abort_on_fail;
      k_connection_error <= d2_connection_error;
      k_other_pdu <= d2_other_pdu;
      k_bad_tag_pdu <= d2_bad_tag_pdu;
      k_closed <= d2_closed;
      k_value <= d2_value;
    end
  end

  rxe_clock_gate u_k_gate (
    .clk         (clk),
    .enable      (k_load),
    .test_enable (scan_en),
    .gated_clk   (k_clock)
  );

  always_ff @(posedge k_clock) begin
    k_aligned <= d2_aligned;
  end

  // beat numbers
  // Every stage carries the number of the input beat it came from, so that a load mark can tell
  // when the beats that arrived before it have left the port. The stages are in order, so the
  // oldest beat is the first valid one from stage k back to the input queue, whose head number
  // is the pop count.
  logic [4:0] popped;
  logic [4:0] b_number;
  logic [4:0] d1_number;
  logic [4:0] w_number;
  logic [4:0] d2_number;
  logic [4:0] k_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= '0;
    end else if (head_pop) begin
      popped <= popped + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_number <= popped;
    end
    if (d1_load) begin
      d1_number <= b_number;
    end
    if (w_load) begin
      w_number <= d1_number;
    end
    if (d2_load) begin
      d2_number <= w_number;
    end
    if (k_load) begin
      k_number <= d2_number;
    end
  end

  always_comb begin
    if (k_valid) begin
      oldest = k_number;
    end else if (d2_valid) begin
      oldest = d2_number;
    end else if (w_valid) begin
      oldest = w_number;
    end else if (d1_valid) begin
      oldest = d1_number;
    end else if (b_valid) begin
      oldest = b_number;
    end else begin
      oldest = popped;
    end
  end

  assign beat_number = k_number;

  // peer service
  logic [3:0] peer_match;
  logic [1:0] peer_entry;
  logic [1:0] peer_wb_match;
  logic       peer_queued;

  always_comb begin
    peer_entry = 2'd0;
    for (int e = 0; e < 4; e++) begin
      peer_match[e] = entry_valid[e] && entry_conn[e] == peer_conn;
      if (peer_match[e]) begin
        peer_entry = 2'(e);
      end
    end
    for (int j = 0; j < 2; j++) begin
      peer_wb_match[j] = wb_valid[j] && wb_conn[j] == peer_conn;
    end
  end

  assign peer_queued = (queue_valid[0] && queue_conn[9:0] == peer_conn) ||
                       (queue_valid[1] && queue_conn[19:10] == peer_conn);
  assign peer_cache_hit = |peer_match;
  assign peer_hold = (peer_cache_hit && !release_ok[peer_entry]) || peer_queued ||
                     (fill_held && fill_conn == peer_conn);
  assign peer_wb_hit = |peer_wb_match;
  assign peer_wb_row = peer_wb_match[1] ? wb_row[1] : wb_row[0];

  // every entry is packed beside the compare, and the match selects one-hot
  logic [63:0] entry_row [4];

  for (genvar e = 0; e < 4; e++) begin : g_pack
    rxe_parser_row_pack u_pack (
      .phase         (entry_phase[e]),
      .position      (entry_position[e]),
      .other         (entry_other[e]),
      .bad_tag       (entry_bad_tag[e]),
      .header_digest (entry_header_digest[e]),
      .data_digest   (entry_data_digest[e]),
      .count         (entry_count[e]),
      .count_high    (entry_count_high[e]),
      .tag           (entry_tag[e]),
      .crc           (entry_crc[e]),
      .row           (entry_row[e])
    );
  end

  always_comb begin
    peer_cache_row = '0;
    for (int e = 0; e < 4; e++) begin
      peer_cache_row = peer_cache_row | (entry_row[e] & {64{peer_match[e]}});
    end
  end

  // fill: victim choice
  logic [3:0] candidate;
  logic       victim_found;
  logic [1:0] victim_choice;
  logic [1:0] wb_count;
  logic       fill_start;

  always_comb begin
    victim_found = 1'b0;
    victim_choice = 2'd0;
    for (int e = 0; e < 4; e++) begin
      candidate[e] = !busy[e] && !(peer_search && peer_match[e]);
    end
    for (int e = 0; e < 4; e++) begin
      if (candidate[e] && entry_valid[e] && (!victim_found || entry_rank[e] > entry_rank[victim_choice])) begin
        victim_found = 1'b1;
        victim_choice = 2'(e);
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (candidate[e] && !entry_valid[e]) begin
        victim_found = 1'b1;
        victim_choice = 2'(e);
      end
    end
  end

  assign wb_count = {1'b0, wb_valid[0]} + {1'b0, wb_valid[1]};
  assign fill_start = (fill_state == FILL_IDLE) && head_lookup && !head_hit;

  // fill: state sources, nearest copy first
  logic [1:0]  own_wb_match;
  logic        own_wb_hit;
  logic        searching;
  logic        room;
  logic        take_own_wb;
  logic        take;
  logic        install;
  logic [63:0] install_row;
  logic [63:0] taken_row;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      own_wb_match[j] = wb_valid[j] && wb_conn[j] == fill_conn;
    end
  end

  // a forward takes its copy in one cycle and writes the entry in the next
  assign room = victim_found && (!entry_valid[victim_choice] || wb_count != 2'd2);
  assign own_wb_hit = |own_wb_match;
  assign searching = (fill_state == FILL_SEARCH) && room;
  assign search_conn = fill_conn;
  assign search_active = (fill_state == FILL_SEARCH);
  assign other_cache_take = searching && other_cache_hit && !other_hold;
  assign take_own_wb = searching && !other_hold && !other_cache_hit && own_wb_hit;
  assign other_wb_take = searching && !other_hold && !other_cache_hit && !own_wb_hit && other_wb_hit;
  assign read_request = searching && !other_hold && !other_cache_hit && !own_wb_hit && !other_wb_hit;
  assign read_conn = fill_conn;
  assign take = other_cache_take || take_own_wb || other_wb_take;
  assign install = |fill_target;
  assign install_row = fill_from_bank ? read_data : fill_row;

  // the row follows the hits in the order of the takes, so it can load through
  // the whole search and stays off the take decision
  always_comb begin
    if (other_cache_hit) begin
      taken_row = other_cache_row;
    end else if (own_wb_hit) begin
      taken_row = own_wb_match[1] ? wb_row[1] : wb_row[0];
    end else begin
      taken_row = other_wb_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_victim <= 2'd0;
      fill_conn <= '0;
    end else begin
      case (fill_state)
        FILL_IDLE: begin
          if (fill_start) begin
            fill_state <= FILL_SEARCH;
            fill_conn <= head_conn;
          end
        end
        FILL_SEARCH: begin
          if (take) begin
            fill_state <= FILL_WRITE;
            fill_victim <= victim_choice;
          end else if (read_request && read_grant) begin
            fill_state <= FILL_READ;
            fill_victim <= victim_choice;
          end
        end
        FILL_READ: fill_state <= FILL_DATA;
        default: fill_state <= FILL_IDLE;
      endcase
    end
  end

  // install decoded one cycle ahead, one-hot by entry, since it selects every entry field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_target <= '0;
      fill_from_bank <= 1'b0;
    end else begin
      fill_from_bank <= (fill_state == FILL_READ);
      for (int e = 0; e < 4; e++) begin
        fill_target[e] <= ((fill_state == FILL_SEARCH) && take && victim_choice == 2'(e)) ||
                          ((fill_state == FILL_READ) && fill_victim == 2'(e));
      end
    end
  end

  // a copy of the search state loads the row, away from the take decision
  logic fill_row_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_row_load <= 1'b0;
    end else begin
      fill_row_load <= (fill_state == FILL_IDLE && fill_start) ||
                       (fill_state == FILL_SEARCH && !take && !(read_request && read_grant));
    end
  end

  always_ff @(posedge clk) begin
    if (fill_row_load) begin
      fill_row <= taken_row;
    end
  end

  // install, unpacked into the victim entry
  logic [1:0]  u_phase;
  logic [4:0]  u_position;
  logic        u_other;
  logic        u_bad_tag;
  logic        u_header_digest;
  logic        u_data_digest;
  logic [15:0] u_count;
  logic [16:0] u_count_high;
  logic [9:0]  u_tag;
  logic [31:0] u_crc;
  logic [63:0] victim_row;

  rxe_parser_row_unpack u_unpack (
    .row           (install_row),
    .phase         (u_phase),
    .position      (u_position),
    .other         (u_other),
    .bad_tag       (u_bad_tag),
    .header_digest (u_header_digest),
    .data_digest   (u_data_digest),
    .count         (u_count),
    .count_high    (u_count_high),
    .tag           (u_tag),
    .crc           (u_crc)
  );

  assign victim_row = entry_row[fill_victim];

  // entry valid, tags and rank
  logic       touch;
  logic [1:0] touch_entry;

  // a hit updates the ranks a cycle late, which keeps b_load off the rank logic
  logic       hit_touch;
  logic [1:0] hit_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_touch <= 1'b0;
      hit_entry <= 2'd0;
    end else begin
      hit_touch <= b_load && !(head_cfg && !head_control);
      hit_entry <= head_entry;
    end
  end

  assign touch = install || hit_touch;
  assign touch_entry = install ? fill_victim : hit_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      for (int e = 0; e < 4; e++) begin
        entry_rank[e] <= 2'(e);
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (fill_target[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (peer_cache_take && peer_match[e]) begin
          entry_valid[e] <= 1'b0;
        end
        if (touch) begin
          if (touch_entry == 2'(e)) begin
            entry_rank[e] <= 2'd0;
          end else if (entry_rank[e] < entry_rank[touch_entry]) begin
            entry_rank[e] <= entry_rank[e] + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (fill_target[e]) begin
        entry_conn[e] <= fill_conn;
      end
    end
  end

  // entry state, written by fill, framing, the crc stage and a failed header
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic fill_here;
    logic frame_here;
    logic close_here;
    logic crc_here;
    logic state_clock;
    logic crc_clock;

    assign fill_here = fill_target[e];
    assign frame_here = advance && f_pass && !b_cfg && !kill_f && b_entry == 2'(e);
    assign close_here = close_entry && k_entry == 2'(e);
    assign crc_here = d2_write && d2_entry == 2'(e);

    rxe_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (fill_here || frame_here || close_here),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    rxe_clock_gate u_crc_gate (
      .clk         (clk),
      .enable      (fill_here || crc_here),
      .test_enable (scan_en),
      .gated_clk   (crc_clock)
    );

    logic [1:0]  phase_held;
    logic [4:0]  position_held;
    logic        other_held;
    logic        bad_tag_held;
    logic        header_digest_held;
    logic        data_digest_held;
    logic [15:0] count_held;
    logic [16:0] count_high_held;
    logic [9:0]  tag_held;
    logic [31:0] crc_held;

    always_ff @(posedge state_clock) begin
      if (fill_here) begin
        phase_held <= u_phase;
        position_held <= u_position;
        other_held <= u_other;
        bad_tag_held <= u_bad_tag;
        header_digest_held <= u_header_digest;
        data_digest_held <= u_data_digest;
        count_held <= u_count;
        count_high_held <= u_count_high;
        tag_held <= u_tag;
      end else if (close_here) begin
        phase_held <= PHASE_CLOSED;
      end else begin
        phase_held <= n_phase[e];
        position_held <= n_position[e];
        other_held <= n_other[e];
        bad_tag_held <= n_bad_tag[e];
        header_digest_held <= n_header_digest[e];
        data_digest_held <= n_data_digest[e];
        count_held <= n_count[e];
        count_high_held <= n_count_high[e];
        tag_held <= entry_next_tag[e];
      end
    end

    always_ff @(posedge crc_clock) begin
      if (fill_here) begin
        crc_held <= u_crc;
      end else begin
        crc_held <= d2_crc_restart ? 32'hFFFFFFFF : d2_value;
      end
    end

    assign entry_phase[e] = phase_held;
    assign entry_position[e] = position_held;
    assign entry_other[e] = other_held;
    assign entry_bad_tag[e] = bad_tag_held;
    assign entry_header_digest[e] = header_digest_held;
    assign entry_data_digest[e] = data_digest_held;
    assign entry_count[e] = count_held;
    assign entry_count_high[e] = count_high_held;
    assign entry_tag[e] = tag_held;
    assign entry_crc[e] = crc_held;
  end

  // write-back buffer
  logic [1:0] wb_leave;
  logic [1:0] wb_stay;
  logic       wb_push;
  logic       wb_push_slot;
  logic       drain_slot;
  logic       drain_slot_row;
  logic [1:0] wb_valid_next;
  logic       wb_older_next;

  assign drain_request = |wb_valid;
  assign drain_conn = wb_conn[drain_slot];
  assign drain_row = wb_row[drain_slot_row];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      wb_leave[j] = (drain_grant && drain_slot == 1'(j)) ||
                    (take_own_wb && own_wb_match[j]) ||
                    (peer_wb_take && peer_wb_match[j]);
    end
  end

  // a miss starts only with a slot free and no other push comes before its
  // install, so the push takes a slot that is free in the register state
  assign wb_stay = wb_valid & ~wb_leave;
  assign wb_push = install && entry_valid[fill_victim];
  assign wb_push_slot = wb_valid[0];

  always_comb begin
    wb_valid_next = wb_stay;
    wb_older_next = wb_older;
    if (wb_push) begin
      wb_valid_next[wb_push_slot] = 1'b1;
      wb_older_next = wb_stay[!wb_push_slot] ? !wb_push_slot : wb_push_slot;
    end else if (wb_stay == 2'b01 || wb_stay == 2'b10) begin
      wb_older_next = wb_stay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= '0;
      wb_older <= 1'b0;
      drain_slot <= 1'b0;
      drain_slot_row <= 1'b0;
    end else begin
      wb_valid <= wb_valid_next;
      wb_older <= wb_older_next;
      drain_slot <= (wb_valid_next == 2'b11) ? wb_older_next : wb_valid_next[1];
      drain_slot_row <= (wb_valid_next == 2'b11) ? wb_older_next : wb_valid_next[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (wb_push && wb_push_slot == 1'(j)) begin
        wb_conn[j] <= entry_conn[fill_victim];
        wb_row[j] <= victim_row;
      end
    end
  end

endmodule
