module rxe_parser_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [511:0] head_data,
  input  logic [6:0]   head_bytes,
  input  logic [9:0]   head_conn,
  input  logic         head_cfg,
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
  input  logic         beat_space,

  output logic         request_push,
  output logic [56:0]  request,
  input  logic         request_space,

  output logic [6:0]   events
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
  logic         b_first;
  logic [1:0]   b_aligned;
  logic [5:0]   b_shift;
  logic [6:0]   b_available;
  logic [7:0]   b_first_byte;
  logic [223:0] b_header;
  logic         plan_data_type;
  logic [5:0]   plan_length;
  logic [5:0]   plan_need;
  logic [6:0]   plan_take;
  logic [5:0]   plan_end;
  logic         plan_done;
  logic [27:0]  plan_present;
  logic [6:0]   plan_overhead;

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
  logic [6:0]   d1_crc_length;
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

  logic         d2_valid;
  logic         d2_dead;
  logic [1:0]   d2_entry;
  logic [3:0]   d2_select;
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
  logic         d2_crc_init;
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
                (d2_valid && !d2_cfg && d2_entry == 2'(e)) ||
                (k_valid && !k_cfg && k_entry == 2'(e));
      queued[e] = (queue_valid[0] && queue_conn[9:0] == entry_conn[e]) ||
                  (queue_valid[1] && queue_conn[19:10] == entry_conn[e]);
      locked[e] = fill_held && fill_victim == 2'(e);
      release_ok[e] = !busy[e] && !queued[e] && !locked[e];
    end
  end

  // head lookup
  logic       head_control;
  logic       head_bad;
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

  assign head_control = head_cfg && head_data[48] && head_data[47:32] == REG_CONN_CTRL;
  assign head_bad = !head_cfg && (head_bytes == 7'd0 || head_bytes > 7'd64);
  assign head_lookup = head_valid && !head_bad && (!head_cfg || head_control);

  always_comb begin
    head_entry = 2'd0;
    for (int e = 0; e < 4; e++) begin
      head_match[e] = entry_valid[e] && entry_conn[e] == head_conn;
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
  logic        s_bad_tag;
  logic        s_header_digest;
  logic        s_data_digest;
  logic [15:0] s_count;
  logic [9:0]  s_tag;
  logic [31:0] s_power_count;
  logic [31:0] s_power_data;
  logic [31:0] entry_power_count [4];
  logic [31:0] entry_power_data [4];
  logic [4:0]  entry_count_compare [4];
  logic [15:0] entry_count_beyond [4];
  logic [4:0]  s_count_compare;
  logic [15:0] s_count_beyond;

  logic [7:0] b_available_digest;

  assign b_available_digest = {1'b0, b_available} + 8'd4;

  // powers of x for each entry's count, so the lookup runs beside the entry select
  for (genvar e = 0; e < 4; e++) begin : g_power
    rxe_parser_crc_advance u_count (
      .bytes (entry_count[e][6:0]),
      .power (entry_power_count[e])
    );

    rxe_parser_crc_advance u_data (
      .bytes (entry_count[e][6:0] - 7'd4),
      .power (entry_power_data[e])
    );

    // compares against the rest of the beat: covers, exceeds, and both with a digest
    assign entry_count_compare[e][0] = (entry_count[e] >= {9'd0, b_available});
    assign entry_count_compare[e][1] = (entry_count[e] > {9'd0, b_available});
    assign entry_count_compare[e][2] = (entry_count[e] >= {8'd0, b_available_digest});
    assign entry_count_compare[e][3] = (entry_count[e] > {8'd0, b_available_digest});
    assign entry_count_compare[e][4] = (entry_count[e] > 16'd4);
    assign entry_count_beyond[e] = entry_count[e] - {9'd0, b_available};
  end

  // the entry is selected by a one-hot copy of b_entry to keep the loop short
  always_comb begin
    s_phase = '0;
    s_position = '0;
    s_other = 1'b0;
    s_bad_tag = 1'b0;
    s_header_digest = 1'b0;
    s_data_digest = 1'b0;
    s_count = '0;
    s_tag = '0;
    s_power_count = '0;
    s_power_data = '0;
    s_count_compare = '0;
    s_count_beyond = '0;
    for (int e = 0; e < 4; e++) begin
      s_count_compare = s_count_compare | (entry_count_compare[e] & {5{b_select[e]}});
      s_count_beyond = s_count_beyond | (entry_count_beyond[e] & {16{b_select[e]}});
      s_power_count = s_power_count | (entry_power_count[e] & {32{b_select[e]}});
      s_power_data = s_power_data | (entry_power_data[e] & {32{b_select[e]}});
      s_phase = s_phase | (entry_phase[e] & {2{b_select[e]}});
      s_position = s_position | (entry_position[e] & {5{b_select[e]}});
      s_other = s_other | (entry_other[e] & b_select[e]);
      s_bad_tag = s_bad_tag | (entry_bad_tag[e] & b_select[e]);
      s_header_digest = s_header_digest | (entry_header_digest[e] & b_select[e]);
      s_data_digest = s_data_digest | (entry_data_digest[e] & b_select[e]);
      s_count = s_count | (entry_count[e] & {16{b_select[e]}});
      s_tag = s_tag | (entry_tag[e] & {10{b_select[e]}});
    end
  end

  logic [1:0]  n_phase;
  logic [4:0]  n_position;
  logic        n_other;
  logic        n_bad_tag;
  logic        n_header_digest;
  logic        n_data_digest;
  logic [15:0] n_count;
  logic [9:0]  n_tag;
  logic [6:0]  f_finish;
  logic [6:0]  f_remaining;
  logic        f_beat_done;
  logic [6:0]  f_take;
  logic        f_payload;
  logic        f_offset;
  logic [35:0] f_offset_field;
  logic        f_verdict;
  logic        f_data_check;
  logic        f_abort;
  logic        f_header_check;
  logic        f_abort_on_fail;
  logic        f_connection_error;
  logic        f_other_pdu;
  logic        f_bad_tag_pdu;
  logic        f_closed;
  logic [6:0]  f_crc_length;
  logic [31:0] f_crc_power;
  logic        f_crc_init;
  logic        f_crc_final;
  logic        f_crc_restart;
  logic        f_header_digest_pass;
  logic [31:0] f_header_digest_bytes;
  logic        f_data_digest_pass;
  logic [1:0]  f_digest_first;

  rxe_parser_frame u_frame (
    .phase                 (s_phase),
    .position              (s_position),
    .other                 (s_other),
    .bad_tag               (s_bad_tag),
    .header_digest         (s_header_digest),
    .data_digest           (s_data_digest),
    .count                 (s_count),
    .power_count           (s_power_count),
    .count_compare         (s_count_compare),
    .count_beyond          (s_count_beyond),
    .power_data            (s_power_data),
    .tag                   (s_tag),
    .header                (b_header),
    .plan_data_type        (plan_data_type),
    .plan_length           (plan_length),
    .plan_need             (plan_need),
    .plan_take             (plan_take),
    .plan_end              (plan_end),
    .plan_done             (plan_done),
    .plan_present          (plan_present),
    .plan_overhead         (plan_overhead),
    .beat_bytes            (b_bytes),
    .start                 (b_start),
    .available             (b_available),
    .control               (b_control),
    .control_open          (b_data[0]),
    .control_header_digest (b_data[1]),
    .control_data_digest   (b_data[2]),
    .next_phase            (n_phase),
    .next_position         (n_position),
    .next_other            (n_other),
    .next_bad_tag          (n_bad_tag),
    .next_header_digest    (n_header_digest),
    .next_data_digest      (n_data_digest),
    .next_count            (n_count),
    .next_tag              (n_tag),
    .finish                (f_finish),
    .remaining             (f_remaining),
    .beat_done             (f_beat_done),
    .take                  (f_take),
    .payload               (f_payload),
    .offset                (f_offset),
    .offset_field          (f_offset_field),
    .verdict               (f_verdict),
    .data_check            (f_data_check),
    .abort                 (f_abort),
    .header_check          (f_header_check),
    .abort_on_fail         (f_abort_on_fail),
    .connection_error      (f_connection_error),
    .other_pdu             (f_other_pdu),
    .bad_tag_pdu           (f_bad_tag_pdu),
    .closed                (f_closed),
    .crc_length            (f_crc_length),
    .crc_power             (f_crc_power),
    .crc_init              (f_crc_init),
    .crc_final             (f_crc_final),
    .crc_restart           (f_crc_restart),
    .header_digest_pass    (f_header_digest_pass),
    .header_digest_bytes   (f_header_digest_bytes),
    .data_digest_pass      (f_data_digest_pass),
    .digest_first          (f_digest_first)
  );

  // a header pass takes a cycle for its shift, one to align and plan its bytes
  // and one to decode them
  assign f_align = b_valid && !b_cfg && !b_control && s_phase == PHASE_HEADER && b_aligned != 2'd2;
  assign f_pass = b_valid && !f_align;

  assign beat_done = b_cfg || f_beat_done;

  logic [5:0]   align_shift;
  logic [223:0] align_bytes;
  logic         align_data_type;
  logic [5:0]   align_length;
  logic [5:0]   align_need;
  logic [6:0]   align_take;
  logic [5:0]   align_end;
  logic         align_done;
  logic [27:0]  align_present;
  logic [6:0]   align_overhead;

  assign align_shift = b_shift;
  assign align_bytes = 224'({b_data, b_data} >> {align_shift, 3'b000});

  rxe_parser_header_plan u_plan (
    .position      (s_position),
    .other         (s_other),
    .header_digest (s_header_digest),
    .data_digest   (s_data_digest),
    .available     (b_available),
    .first_byte    (b_first_byte),
    .data_type     (align_data_type),
    .header_length (align_length),
    .header_need   (align_need),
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
  assign same_d1 = d1_valid && !d1_cfg && d1_entry == k_entry;
  assign same_f = f_pass && !b_cfg && b_entry == k_entry;
  assign stop_d2 = same_d2 && d2_control;
  assign stop_d1 = same_d1 && d1_control;
  assign kill_d2 = kill && same_d2 && !d2_control;
  assign kill_d1 = kill && same_d1 && !d1_control && !stop_d2;
  assign kill_f = kill && same_f && !b_control && !stop_d2 && !stop_d1;
  assign clear_d2 = kill && stop_d2;
  assign clear_d1 = kill && stop_d1 && !stop_d2;
  assign clear_f = kill && same_f && b_control && !stop_d2 && !stop_d1;
  assign close_entry = kill && !stop_d2 && !stop_d1 && !(same_f && b_control);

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
      b_shift <= '0;
      b_available <= '0;
      b_first_byte <= '0;
      b_first <= 1'b0;
      b_start <= '0;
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
      b_start <= '0;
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
      b_start <= f_finish;
      b_available <= f_remaining;
      if (beat_done) begin
        b_valid <= 1'b0;
      end
    end else if (advance && f_align) begin
      b_aligned <= b_aligned + 2'd1;
      b_shift <= 6'(b_start) - 6'(s_position);
      b_first_byte <= 8'(b_data >> {b_start[5:0], 3'b000});
    end
  end

  logic b_header_clock;

  // two data buffers: the head beat is copied into the spare one while it waits,
  // so b_load only flips the pointer and stays off the wide data registers
  logic         b_current;
  logic [511:0] b_buffer [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_current <= 1'b0;
    end else if (b_load) begin
      b_current <= !b_current;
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

  assign b_data = b_buffer[b_current];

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
    plan_need <= align_need;
    plan_take <= align_take;
    plan_end <= align_end;
    plan_done <= align_done;
    plan_present <= align_present;
    plan_overhead <= align_overhead;
  end

  // stage d1: pass record
  logic d1_load;
  logic d1_data_clock;

  assign d1_load = advance && f_pass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else if (advance) begin
      d1_valid <= f_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (d1_load) begin
      d1_dead <= kill_f;
      d1_entry <= b_entry;
      d1_conn <= b_conn;
      d1_tag <= b_control ? s_tag : n_tag;
      d1_cfg <= b_cfg;
      d1_control <= b_control;
      d1_first <= b_first;
      d1_take <= f_take;
      d1_payload <= !b_cfg && f_payload;
      d1_offset <= !b_cfg && f_offset;
      d1_offset_field <= f_offset_field;
      d1_verdict <= !b_cfg && f_verdict;
      d1_data_check <= !b_cfg && f_data_check;
      d1_abort <= !b_cfg && f_abort && !clear_f;
      d1_header_check <= !b_cfg && f_header_check;
      d1_abort_on_fail <= f_abort_on_fail;
      d1_connection_error <= !b_cfg && f_connection_error;
      d1_other_pdu <= !b_cfg && f_other_pdu;
      d1_bad_tag_pdu <= !b_cfg && f_bad_tag_pdu;
      d1_closed <= !b_cfg && f_closed;
      d1_crc_length <= b_cfg ? 7'd0 : f_crc_length;
      d1_advance <= b_cfg ? 32'h80000000 : f_crc_power;
      d1_select <= b_select;
      d1_crc_init <= f_crc_init;
      d1_crc_final <= f_crc_final;
      d1_crc_restart <= f_crc_restart;
      d1_header_digest_pass <= f_header_digest_pass;
      d1_header_digest_bytes <= f_header_digest_bytes;
      d1_data_digest_pass <= f_data_digest_pass;
      d1_digest_first <= f_digest_first;
    end
  end

  rxe_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (d1_load),
    .test_enable (scan_en),
    .gated_clk   (d1_data_clock)
  );

  always_ff @(posedge d1_data_clock) begin
    d1_data <= b_data >> {b_start[5:0], 3'b000};
  end

  // stage d1: crc groups and the power matrix
  logic [511:0] d1_masked;
  logic [255:0] d1_partial;
  logic [1023:0] d1_columns;
  logic [31:0]   d1_window;
  logic [511:0]  d1_aligned;

  // the pass's bytes are left-aligned, so the crc bytes are the first crc_length
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      d1_masked[8*i +: 8] = (7'(i) < d1_crc_length) ? d1_data[8*i +: 8] : 8'd0;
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

  always_comb begin
    d1_window = '0;
    for (int g = 0; g < 8; g++) begin
      d1_window = d1_window ^ d1_partial[32*g +: 32];
    end
  end

  rxe_parser_crc_columns u_columns (
    .power   (d1_advance),
    .columns (d1_columns)
  );

  assign d1_aligned = d1_offset ? {476'd0, d1_offset_field} : d1_data;

  // stage d2
  logic d2_load;
  logic d2_clock;

  assign d2_load = advance && d1_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else if (advance) begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d2_load) begin
      d2_dead <= d1_dead || kill_d1;
      d2_entry <= d1_entry;
      d2_select <= d1_select;
      d2_conn <= d1_conn;
      d2_tag <= d1_tag;
      d2_cfg <= d1_cfg;
      d2_control <= d1_control;
      d2_first <= d1_first;
      d2_take <= d1_take;
      d2_payload <= d1_payload;
      d2_offset <= d1_offset;
      d2_verdict <= d1_verdict;
      d2_data_check <= d1_data_check;
      d2_abort <= d1_abort && !clear_d1;
      d2_header_check <= d1_header_check;
      d2_abort_on_fail <= d1_abort_on_fail;
      d2_connection_error <= d1_connection_error;
      d2_other_pdu <= d1_other_pdu;
      d2_bad_tag_pdu <= d1_bad_tag_pdu;
      d2_closed <= d1_closed;
      d2_crc_init <= d1_crc_init;
      d2_crc_final <= d1_crc_final;
      d2_crc_restart <= d1_crc_restart;
      d2_header_digest_pass <= d1_header_digest_pass;
      d2_header_digest_bytes <= d1_header_digest_bytes;
      d2_data_digest_pass <= d1_data_digest_pass;
      d2_digest_first <= d1_digest_first;
    end
  end

  rxe_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d2_load),
    .test_enable (scan_en),
    .gated_clk   (d2_clock)
  );

  always_ff @(posedge d2_clock) begin
    d2_window <= d1_window;
    d2_aligned <= d1_aligned;
    d2_columns <= d1_columns;
  end

  // stage d2: running crc, closed in one cycle per pass
  logic [31:0] d2_sum;
  logic [31:0] d2_old;
  logic [31:0] d2_carried;
  logic [31:0] d2_digest;
  logic [31:0] d2_value;
  logic        d2_write;

  // the window term is folded into the crc before the power, so the loop is one
  // matrix product deep
  always_comb begin
    d2_old = '0;
    for (int e = 0; e < 4; e++) begin
      d2_old = d2_old | (entry_crc[e] & {32{d2_select[e]}});
    end
    if (d2_crc_init) begin
      d2_old = 32'hFFFFFFFF;
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic [31:0] row;
      for (int k = 0; k < 32; k++) begin
        row[k] = d2_columns[32*k + j];
      end
      d2_carried[j] = ^(d2_sum & row);
    end
  end

  assign d2_sum = d2_old ^ d2_window;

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

  assign d2_value = (d2_crc_final ? ~d2_carried : d2_carried) ^ d2_digest;
  assign d2_write = advance && d2_valid && !d2_dead && !kill_d2 && !d2_cfg && !d2_control;

  // stage k
  logic k_load;
  logic k_clock;

  assign k_load = advance && d2_valid;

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

  rxe_parser_row_pack u_peer_pack (
    .phase         (entry_phase[peer_entry]),
    .position      (entry_position[peer_entry]),
    .other         (entry_other[peer_entry]),
    .bad_tag       (entry_bad_tag[peer_entry]),
    .header_digest (entry_header_digest[peer_entry]),
    .data_digest   (entry_data_digest[peer_entry]),
    .count         (entry_count[peer_entry]),
    .tag           (entry_tag[peer_entry]),
    .crc           (entry_crc[peer_entry]),
    .row           (peer_cache_row)
  );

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
  assign install = (fill_state == FILL_WRITE) || (fill_state == FILL_DATA);
  assign install_row = (fill_state == FILL_DATA) ? read_data : fill_row;

  always_comb begin
    if (other_cache_take) begin
      taken_row = other_cache_row;
    end else if (take_own_wb) begin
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

  always_ff @(posedge clk) begin
    if (take) begin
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
    .tag           (u_tag),
    .crc           (u_crc)
  );

  rxe_parser_row_pack u_victim_pack (
    .phase         (entry_phase[fill_victim]),
    .position      (entry_position[fill_victim]),
    .other         (entry_other[fill_victim]),
    .bad_tag       (entry_bad_tag[fill_victim]),
    .header_digest (entry_header_digest[fill_victim]),
    .data_digest   (entry_data_digest[fill_victim]),
    .count         (entry_count[fill_victim]),
    .tag           (entry_tag[fill_victim]),
    .crc           (entry_crc[fill_victim]),
    .row           (victim_row)
  );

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
        entry_conn[e] <= '0;
        entry_rank[e] <= 2'(e);
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (install && fill_victim == 2'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_conn[e] <= fill_conn;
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

  // entry state, written by fill, framing, the crc stage and a failed header
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic fill_here;
    logic frame_here;
    logic close_here;
    logic crc_here;
    logic state_clock;
    logic crc_clock;

    assign fill_here = install && fill_victim == 2'(e);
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
        tag_held <= u_tag;
      end else if (close_here) begin
        phase_held <= PHASE_CLOSED;
      end else begin
        phase_held <= n_phase;
        position_held <= n_position;
        other_held <= n_other;
        bad_tag_held <= n_bad_tag;
        header_digest_held <= n_header_digest;
        data_digest_held <= n_data_digest;
        count_held <= n_count;
        tag_held <= n_tag;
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
    assign entry_tag[e] = tag_held;
    assign entry_crc[e] = crc_held;
  end

  // write-back buffer
  logic [1:0] wb_leave;
  logic [1:0] wb_stay;
  logic       wb_push;
  logic       wb_push_slot;
  logic       drain_slot;

  assign drain_slot = (wb_valid == 2'b11) ? wb_older : wb_valid[1];
  assign drain_request = |wb_valid;
  assign drain_conn = wb_conn[drain_slot];
  assign drain_row = wb_row[drain_slot];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      wb_leave[j] = (drain_grant && drain_slot == 1'(j)) ||
                    (take_own_wb && own_wb_match[j]) ||
                    (peer_wb_take && peer_wb_match[j]);
    end
  end

  assign wb_stay = wb_valid & ~wb_leave;
  assign wb_push = install && entry_valid[fill_victim];
  assign wb_push_slot = wb_stay[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= '0;
      wb_older <= 1'b0;
      for (int j = 0; j < 2; j++) begin
        wb_conn[j] <= '0;
        wb_row[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (wb_push && wb_push_slot == 1'(j)) begin
          wb_valid[j] <= 1'b1;
          wb_conn[j] <= entry_conn[fill_victim];
          wb_row[j] <= victim_row;
        end else begin
          wb_valid[j] <= wb_stay[j];
        end
      end
      if (wb_push) begin
        wb_older <= wb_stay[!wb_push_slot] ? !wb_push_slot : wb_push_slot;
      end else if (wb_stay == 2'b01 || wb_stay == 2'b10) begin
        wb_older <= wb_stay[1];
      end
    end
  end

endmodule
