package rxe_model_pkg;

  import rxe_pkg::*;

  // bench sizes
  localparam int CONN_COUNT = 1024;
  localparam int SLOT_KEYS = SLICE_COUNT * 256;
  localparam int MAX_ERRORS = 8;

  // a command must be loaded this many cycles before its first payload beat is offered
  localparam int COMMAND_LEAD = 16;

  // outputs are judged from the fifth edge with rst_n low, after the synchronizer and port registers
  localparam int RESET_GRACE = 4;

  // the first ready may rise this many cycles after the 256-cycle sweep
  localparam int SWEEP_SLACK = 8;

  // random streams
  localparam int STREAM_GENERATE = 0;
  localparam int STREAM_RX = 1;
  localparam int STREAM_COMMAND = 3;
  localparam int STREAM_STATUS = 4;
  localparam int STREAM_AXI = 5;
  localparam int STREAM_TEST = 9;
  localparam int STREAM_COUNT = 10;

  // connection parse phases
  localparam int PHASE_HEADER = 0;
  localparam int PHASE_DATA = 1;
  localparam int PHASE_DIGEST = 2;
  localparam int PHASE_SKIP = 3;

  // state of a PDU at its slice
  localparam int PDU_NONE = 0;
  localparam int PDU_ACCEPTED = 1;
  localparam int PDU_REJECTED = 2;
  localparam int PDU_LOST = 3;
  localparam int PDU_DOOMED = 4;

  // injected PDU faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_HDGST = 1;
  localparam int FAULT_DDGST = 2;
  localparam int FAULT_FLAGS = 3;
  localparam int FAULT_HLEN = 4;
  localparam int FAULT_PDO = 5;
  localparam int FAULT_PLEN = 6;
  localparam int FAULT_DATAL = 7;
  localparam int FAULT_TTAG = 8;
  localparam int FAULT_TTAG_HDGST = 9;

  // scheduling policies
  localparam int ORDER_ROUND_ROBIN = 0;
  localparam int ORDER_RANDOM = 1;

  typedef struct {
    logic [511:0] data;
    logic [6:0]   bytes;
    logic [9:0]   conn;
    logic         cfg;
    int           gate_command;
    int           gate_port;
    longint       gate_count;
    int           hop_delay;
  } rx_beat_t;

  typedef struct {
    logic [127:0] data;
    int           command;
    bit           last;
    int           end_key;
  } command_beat_t;

  typedef struct {
    int         command;
    logic [9:0] conn;
    int         code_mask;
    int         blocks_low;
    int         blocks_high;
    bit         optional;
  } completion_t;

  typedef struct {
    logic [9:0] conn;
    logic [3:0] reason;
    bit         optional;
  } reject_t;

  typedef struct {
    bit          valid;
    logic [15:0] address;
    longint      low;
    longint      high;
  } read_t;

  typedef struct {
    longint end_position;
    int     gate;
  } mark_t;

  class command_c;
    int index;
    int slice;
    int slot;
    int conn;
    longint unsigned buffer;
    int unsigned reference_tag;
    int application_tag;
    int block_count;
    int block_size;
    bit guard_enable;
    bit reference_enable;
    bit application_enable;
    logic [7:0] data[];
    logic [7:0] image[];
    bit written[];
    int written_count;
    bit beat_seen[longint];
    bit write_error;
    bit first_error_only;
    bit error_sent;
    bit abandoned;
    int allowed_end;
    longint accept_cycle;
    bit accepted;
    bit completion_optional;
    bit issued;
    int bursts_open;
    int bursts;
  endclass

  // run state
  longint unsigned cycle;
  int error_count;
  string test_name;
  string phase_name;
  bit trace;
  longint unsigned random_state[STREAM_COUNT];

  // crc tables
  int unsigned crc32c_table[256];
  logic [15:0] crc16_table[256];

  // stimulus queues
  rx_beat_t rx_queue[2][$];
  longint rx_scheduled[2];
  longint rx_accepted[2];
  longint rx_accept_ring[2][64];
  int hop_delay_next;
  int hop_gaps[8];
  int rx_gap_percent[2];
  command_beat_t command_queue[$];
  int command_gap_percent;
  longint command_taken;

  // bench-side ready policies
  int status_ready_percent;
  int aw_ready_percent[4];
  int w_ready_percent[4];
  int b_delay_max[4];
  int b_delay_min[4];

  // commands and host memory
  command_c commands[$];
  int page_owner[longint];
  longint unsigned next_page;

  // connection streams before scheduling
  logic [7:0] conn_stream[CONN_COUNT][$];
  mark_t conn_marks[CONN_COUNT][$];
  longint conn_position[CONN_COUNT];
  longint conn_end[CONN_COUNT];
  int conn_last_port[CONN_COUNT];
  longint conn_last_beat[CONN_COUNT];
  bit intent_hd[CONN_COUNT];
  bit intent_dd[CONN_COUNT];

  // parser model per connection
  bit conn_open[CONN_COUNT];
  bit conn_hd[CONN_COUNT];
  bit conn_dd[CONN_COUNT];
  int conn_phase[CONN_COUNT];
  logic [7:0] conn_header[CONN_COUNT][28];
  int conn_count[CONN_COUNT];
  int conn_left[CONN_COUNT];
  int unsigned conn_crc[CONN_COUNT];
  int unsigned conn_digest[CONN_COUNT];
  int conn_pdu_key[CONN_COUNT];
  longint conn_datao_beat[CONN_COUNT];
  longint beat_serial;
  int conn_pdu_state[CONN_COUNT];
  int conn_pdu_command[CONN_COUNT];
  int conn_judged_command[CONN_COUNT];
  int conn_judged_offset[CONN_COUNT];
  bit conn_pdu_last[CONN_COUNT];

  // slice model per slot
  int slot_command[SLOT_KEYS];
  int slot_offset[SLOT_KEYS];
  bit slot_digest[SLOT_KEYS];

  // register model
  logic [3:0] model_trim;
  logic [9:0] model_temperature;
  bit model_alarm_now;
  bit model_alarm_seen;
  longint count_low[EVENT_COUNT];
  longint count_high[EVENT_COUNT];
  int next_tag;

  // expectations
  completion_t expected_completion[SLOT_KEYS][$];
  reject_t expected_reject[SLOT_KEYS][$];
  read_t expected_read[256];
  int required_pending;
  longint status_words;

  // throughput
  longint w_bytes_total;
  longint rx_bytes_total;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR cycle %0d test %s (%s): %s", cycle, test_name, phase_name, text);
    end
  endfunction

  function automatic int command_total(command_c c);
    return c.block_count * c.block_size;
  endfunction

  function automatic int command_extent(command_c c, int data_bytes);
    return (data_bytes / c.block_size) * (c.block_size + 8) + data_bytes % c.block_size;
  endfunction

  // random numbers
  function automatic void seed_random(int unsigned seed);
    for (int i = 0; i < STREAM_COUNT; i++) begin
      random_state[i] = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 8) ^ 64'(i * 7919 + 1);
    end
  endfunction

  function automatic int unsigned random_u32(int stream);
    longint unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x[63:32] ^ x[31:0];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_u32(stream) % (high - low + 1));
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return int'(random_u32(stream) % 100) < percent;
  endfunction

  // crc
  function automatic void init_tables();
    int unsigned reflected;
    logic [15:0] guard;
    for (int i = 0; i < 256; i++) begin
      reflected = i;
      for (int k = 0; k < 8; k++) begin
        reflected = reflected[0] ? (reflected >> 1) ^ 32'h82F63B78 : reflected >> 1;
      end
      crc32c_table[i] = reflected;
      guard = 16'(i) << 8;
      for (int k = 0; k < 8; k++) begin
        guard = guard[15] ? (guard << 1) ^ 16'h8BB7 : guard << 1;
      end
      crc16_table[i] = guard;
    end
  endfunction

  function automatic int unsigned crc32c_step(int unsigned crc, logic [7:0] value);
    return crc32c_table[(crc ^ 32'(value)) & 32'hFF] ^ (crc >> 8);
  endfunction

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [7:0] value);
    return {crc[7:0], 8'h00} ^ crc16_table[crc[15:8] ^ value];
  endfunction

  function automatic void check_crc_tables();
    int unsigned digest;
    logic [15:0] guard;
    digest = 32'hFFFFFFFF;
    guard = 16'h0000;
    for (int i = 0; i < 9; i++) begin
      digest = crc32c_step(digest, 8'h31 + 8'(i));
      guard = crc16_step(guard, 8'h31 + 8'(i));
    end
    if (~digest != 32'hE3069283) begin
      fail($sformatf("bench crc32c check value %08x", ~digest));
    end
    if (guard != 16'hD0DB) begin
      fail($sformatf("bench crc16 check value %04x", guard));
    end
  endfunction

  // reset of the whole model, as rst_n resets the design
  function automatic void reset_model();
    for (int c = 0; c < CONN_COUNT; c++) begin
      conn_open[c] = 0;
      conn_hd[c] = 0;
      conn_dd[c] = 0;
      conn_phase[c] = PHASE_HEADER;
      conn_count[c] = 0;
      conn_left[c] = 0;
      conn_pdu_state[c] = PDU_NONE;
      conn_stream[c].delete();
      conn_marks[c].delete();
      conn_position[c] = 0;
      conn_end[c] = 0;
      conn_last_port[c] = -1;
      conn_last_beat[c] = 0;
    end
    for (int k = 0; k < SLOT_KEYS; k++) begin
      slot_command[k] = -1;
      slot_offset[k] = 0;
      slot_digest[k] = 0;
      expected_completion[k].delete();
      expected_reject[k].delete();
    end
    for (int t = 0; t < 256; t++) begin
      expected_read[t].valid = 0;
    end
    for (int e = 0; e < EVENT_COUNT; e++) begin
      count_low[e] = 0;
      count_high[e] = 0;
    end
    foreach (commands[i]) begin
      commands[i].abandoned = 1;
    end
    model_trim = 4'd0;
    model_alarm_seen = model_alarm_now;
    required_pending = 0;
    rx_queue[0].delete();
    rx_queue[1].delete();
    rx_accepted[0] = rx_scheduled[0];
    rx_accepted[1] = rx_scheduled[1];
    command_queue.delete();
  endfunction

  function automatic void init_model(int unsigned seed);
    seed_random(seed);
    init_tables();
    check_crc_tables();
    cycle = 0;
    error_count = 0;
    rx_scheduled[0] = 0;
    rx_scheduled[1] = 0;
    hop_delay_next = -1;
    for (int i = 0; i < 8; i++) begin
      hop_gaps[i] = 0;
    end
    rx_gap_percent[0] = 0;
    rx_gap_percent[1] = 0;
    command_gap_percent = 0;
    command_taken = -1;
    status_ready_percent = 100;
    for (int p = 0; p < 4; p++) begin
      aw_ready_percent[p] = 100;
      w_ready_percent[p] = 100;
      b_delay_max[p] = 0;
      b_delay_min[p] = 0;
    end
    next_page = 48'h0000_4000_0000 >> 12;
    next_page = next_page + longint'(random_range(STREAM_GENERATE, 0, 4095)) * 256;
    next_tag = 0;
    status_words = 0;
    w_bytes_total = 0;
    rx_bytes_total = 0;
    beat_serial = 0;
    phase_name = "start";
    model_temperature = 10'd0;
    model_alarm_now = 0;
    model_alarm_seen = 0;
    reset_model();
  endfunction

  // counters
  function automatic void count_event(int kind, int low, int high);
    count_low[kind] += low;
    count_high[kind] += high;
  endfunction

  // expectations
  function automatic void expect_completion(int key, int command, int conn, int code_mask,
                                            int blocks_low, int blocks_high, bit optional);
    completion_t entry;
    entry.command = command;
    entry.conn = 10'(conn);
    entry.code_mask = code_mask;
    entry.blocks_low = blocks_low;
    entry.blocks_high = blocks_high;
    entry.optional = optional || (command >= 0 && commands[command].completion_optional);
    expected_completion[key].push_back(entry);
    if (!entry.optional) begin
      required_pending++;
    end
  endfunction

  function automatic void expect_reject(int key, int conn, int reason, bit optional);
    reject_t entry;
    entry.conn = 10'(conn);
    entry.reason = 4'(reason);
    entry.optional = optional;
    expected_reject[key].push_back(entry);
    if (!optional) begin
      required_pending++;
    end
  endfunction

  function automatic void expect_read(int tag, logic [15:0] address, longint low, longint high);
    if (expected_read[tag].valid) begin
      fail($sformatf("bench reuses read tag %0d", tag));
    end
    expected_read[tag].valid = 1;
    expected_read[tag].address = address;
    expected_read[tag].low = low;
    expected_read[tag].high = high;
    required_pending++;
  endfunction

  // drop optional expectations once a phase is over
  function automatic void drop_optional();
    for (int k = 0; k < SLOT_KEYS; k++) begin
      for (int i = expected_completion[k].size() - 1; i >= 0; i--) begin
        if (expected_completion[k][i].optional) begin
          expected_completion[k].delete(i);
        end
      end
      for (int i = expected_reject[k].size() - 1; i >= 0; i--) begin
        if (expected_reject[k][i].optional) begin
          expected_reject[k].delete(i);
        end
      end
    end
  endfunction

  function automatic void report_missing();
    for (int k = 0; k < SLOT_KEYS; k++) begin
      for (int i = 0; i < expected_completion[k].size(); i++) begin
        if (!expected_completion[k][i].optional) begin
          fail($sformatf("missing completion slice %0d slot %0d conn %0d code mask %02x",
                         k / 256, k % 256, expected_completion[k][i].conn,
                         expected_completion[k][i].code_mask));
        end
      end
      for (int i = 0; i < expected_reject[k].size(); i++) begin
        if (!expected_reject[k][i].optional) begin
          fail($sformatf("missing reject slice %0d slot %0d conn %0d reason %0d",
                         k / 256, k % 256, expected_reject[k][i].conn, expected_reject[k][i].reason));
        end
      end
    end
    for (int t = 0; t < 256; t++) begin
      if (expected_read[t].valid) begin
        fail($sformatf("missing read response tag %0d address %04x", t, expected_read[t].address));
      end
    end
  endfunction

  // commands
  function automatic int create_command(int slice, int slot, int conn, int block_count, int block_size,
                                        int offset, bit guard, bit reference_on, bit application);
    command_c c;
    int image_bytes;
    int pages;
    longint unsigned page;
    logic [15:0] crc;
    logic [15:0] guard_field;
    logic [15:0] application_field;
    logic [31:0] reference_field;
    int base;
    c = new;
    c.written_count = 0;
    c.write_error = 0;
    c.first_error_only = 0;
    c.error_sent = 0;
    c.abandoned = 0;
    c.completion_optional = 0;
    c.issued = 0;
    c.bursts_open = 0;
    c.bursts = 0;
    c.allowed_end = 0;
    c.accept_cycle = -1;
    c.accepted = 0;
    c.index = commands.size();
    c.slice = slice;
    c.slot = slot;
    c.conn = conn;
    c.block_count = block_count;
    c.block_size = block_size;
    c.guard_enable = guard;
    c.reference_enable = reference_on;
    c.application_enable = application;
    c.reference_tag = random_u32(STREAM_GENERATE);
    c.application_tag = random_range(STREAM_GENERATE, 0, 65535);
    if (offset < 0) begin
      offset = random_range(STREAM_GENERATE, 0, 4095);
    end
    image_bytes = block_count * (block_size + 8);
    pages = (offset + image_bytes + 4095) / 4096;
    page = next_page;
    next_page = next_page + longint'(pages) + 1;
    c.buffer = (page << 12) + longint'(offset);
    for (int p = 0; p < pages; p++) begin
      page_owner[page + longint'(p)] = c.index;
    end
    c.data = new[block_count * block_size];
    c.image = new[image_bytes];
    c.written = new[image_bytes];
    for (int i = 0; i < c.data.size(); i += 4) begin
      int unsigned word;
      word = random_u32(STREAM_GENERATE);
      for (int j = 0; j < 4 && i + j < c.data.size(); j++) begin
        c.data[i + j] = word[8*j +: 8];
      end
    end
    for (int b = 0; b < block_count; b++) begin
      crc = 16'h0000;
      base = b * (block_size + 8);
      for (int i = 0; i < block_size; i++) begin
        c.image[base + i] = c.data[b * block_size + i];
        crc = crc16_step(crc, c.data[b * block_size + i]);
      end
      guard_field = guard ? crc : 16'hFFFF;
      application_field = application ? 16'(c.application_tag) : 16'hFFFF;
      reference_field = reference_on ? c.reference_tag + 32'(b) : 32'hFFFFFFFF;
      c.image[base + block_size + 0] = guard_field[15:8];
      c.image[base + block_size + 1] = guard_field[7:0];
      c.image[base + block_size + 2] = application_field[15:8];
      c.image[base + block_size + 3] = application_field[7:0];
      c.image[base + block_size + 4] = reference_field[31:24];
      c.image[base + block_size + 5] = reference_field[23:16];
      c.image[base + block_size + 6] = reference_field[15:8];
      c.image[base + block_size + 7] = reference_field[7:0];
    end
    foreach (c.written[i]) begin
      c.written[i] = 0;
    end
    commands.push_back(c);
    return c.index;
  endfunction

  function automatic logic [127:0] command_beat_a(command_c c);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = 8'(c.slot);
    beat[55:8] = c.buffer[47:0];
    beat[87:56] = c.reference_tag;
    beat[103:88] = 16'(c.application_tag);
    beat[119:104] = 16'(c.block_count);
    beat[120] = c.block_size == 4096;
    beat[121] = c.guard_enable;
    beat[122] = c.reference_enable;
    beat[123] = c.application_enable;
    beat[125] = 1'b0;
    beat[127:126] = 2'(c.slice);
    return beat;
  endfunction

  function automatic logic [127:0] command_beat_b(int slice, int slot, int conn);
    logic [127:0] beat;
    beat = '0;
    beat[7:0] = 8'(slot);
    beat[17:8] = 10'(conn);
    beat[125] = 1'b1;
    beat[127:126] = 2'(slice);
    return beat;
  endfunction

  function automatic void push_command_beat(logic [127:0] data, int command, bit last);
    command_beat_t entry;
    entry.data = data;
    entry.command = command;
    entry.last = last;
    entry.end_key = -1;
    command_queue.push_back(entry);
  endfunction

  function automatic void push_lone_beat_b(int slice, int slot, int conn);
    command_beat_t entry;
    entry.data = command_beat_b(slice, slot, conn);
    entry.command = -1;
    entry.last = 1;
    entry.end_key = slice * 256 + slot;
    command_queue.push_back(entry);
  endfunction

  function automatic void issue_command(int index);
    command_c c;
    c = commands[index];
    c.issued = 1;
    push_command_beat(command_beat_a(c), index, 0);
    push_command_beat(command_beat_b(c.slice, c.slot, c.conn), index, 1);
  endfunction

  // load into the slice model when beat B is accepted
  function automatic void load_command(int index);
    command_c c;
    int key;
    c = commands[index];
    key = c.slice * 256 + c.slot;
    for (int conn = 0; conn < CONN_COUNT; conn++) begin
      if (conn_pdu_key[conn] == key && conn_pdu_state[conn] != PDU_NONE) begin
        conn_pdu_state[conn] = PDU_REJECTED;
      end
    end
    slot_command[key] = index;
    slot_offset[key] = 0;
    slot_digest[key] = 0;
    if (c.write_error) begin
      expect_completion(key, index, c.conn, 1 << CODE_WRITE_ERROR, 0, c.block_count, 0);
    end
  endfunction

  // The input drivers apply a command beat of their own edge before their beats, because the design
  // places every input beat accepted in the cycle of a beat B behind its load.
  function automatic void take_command_beat();
    command_beat_t beat;
    if (command_taken == longint'(cycle)) begin
      return;
    end
    command_taken = longint'(cycle);
    beat = command_queue.pop_front();
    if (beat.last && beat.command >= 0) begin
      load_command(beat.command);
      commands[beat.command].accepted = 1;
      commands[beat.command].accept_cycle = longint'(cycle);
    end
    if (beat.end_key >= 0) begin
      lone_beat_b(beat.end_key, int'(beat.data[17:8]));
    end
  endfunction

  // slice model
  function automatic void end_command(int key, int code, int blocks);
    int index;
    index = slot_command[key];
    expect_completion(key, index, commands[index].conn, 1 << code, blocks, blocks, 0);
    slot_command[key] = -1;
  endfunction

  // The bench sends such a beat only while the slot's payload is quiet, so the blocks are exact.
  function automatic void lone_beat_b(int key, int conn);
    int index;
    index = slot_command[key];
    if (index >= 0) begin
      end_command(key, CODE_COMMAND_ERROR, slot_offset[key] / commands[index].block_size);
    end else begin
      expect_completion(key, -1, conn, 1 << CODE_COMMAND_ERROR, 0, 0, 0);
    end
  endfunction

  // the slot as the beat with the first DATAO byte finds it, which is where the slice judges the PDU
  function automatic void judge_pdu(int conn, int slice, int slot);
    int key;
    key = slice * 256 + slot;
    conn_judged_command[conn] = slot_command[key];
    conn_judged_offset[conn] = slot_offset[key];
  endfunction

  function automatic int reject_reason(int key, int conn);
    int index;
    index = slot_command[key];
    return index >= 0 && commands[index].conn != conn ? REJECT_CONN_MISMATCH : REJECT_SLOT_IDLE;
  endfunction

  function automatic void slice_begin(int conn, int slice, int slot, int unsigned offset);
    int key;
    int index;
    int blocks;
    key = slice * 256 + slot;
    index = conn_judged_command[conn];
    if (trace) begin
      $display("model cycle %0d conn %0d begin slice %0d slot %0d datao %0d command %0d judged %0d offset %0d", cycle,
               conn, slice, slot, offset, slot_command[key], index, slot_offset[key]);
    end
    conn_pdu_key[conn] = key;
    conn_pdu_last[conn] = 0;
    conn_pdu_command[conn] = index;
    if (index < 0 || commands[index].conn != conn) begin
      conn_pdu_state[conn] = PDU_REJECTED;
    end else if (index != slot_command[key]) begin
      // the command that took the PDU has ended or been replaced since its DATAO beat
      blocks = conn_judged_offset[conn] / commands[index].block_size;
      if (offset != conn_judged_offset[conn] && !commands[index].write_error) begin
        expect_completion(key, index, conn, 1 << CODE_OFFSET_ERROR, blocks, blocks, 1);
      end
      conn_pdu_state[conn] = slot_command[key] < 0 ? PDU_LOST : PDU_REJECTED;
    end else if (commands[index].write_error) begin
      conn_pdu_state[conn] = PDU_DOOMED;
    end else if (offset != slot_offset[key]) begin
      end_command(key, CODE_OFFSET_ERROR, slot_offset[key] / commands[index].block_size);
      conn_pdu_state[conn] = PDU_LOST;
    end else begin
      conn_pdu_state[conn] = PDU_ACCEPTED;
    end
  endfunction

  function automatic void slice_data(int conn, rx_beat_t beat, int first, int count);
    int key;
    command_c c;
    key = conn_pdu_key[conn];
    if (conn_pdu_state[conn] != PDU_ACCEPTED && conn_pdu_state[conn] != PDU_DOOMED) begin
      return;
    end
    if (slot_command[key] != conn_pdu_command[conn]) begin
      conn_pdu_state[conn] = PDU_LOST;
      return;
    end
    c = commands[conn_pdu_command[conn]];
    for (int i = first; i < first + count; i++) begin
      if (slot_offset[key] == command_total(c)) begin
        if (conn_pdu_state[conn] == PDU_ACCEPTED) begin
          end_command(key, CODE_LENGTH_ERROR, c.block_count);
        end
        conn_pdu_state[conn] = PDU_LOST;
        break;
      end
      if (beat.data[8*i +: 8] != c.data[slot_offset[key]]) begin
        fail($sformatf("bench PDU data differs from command %0d at offset %0d", c.index, slot_offset[key]));
      end
      slot_offset[key]++;
    end
    c.allowed_end = command_extent(c, slot_offset[key]);
    if (slot_offset[key] == command_total(c) && conn_pdu_state[conn] != PDU_LOST) begin
      conn_pdu_last[conn] = 1;
    end
  endfunction

  function automatic void slice_verdict(int conn, logic [1:0] verdict);
    int key;
    int index;
    int code;
    int mask;
    key = conn_pdu_key[conn];
    index = conn_pdu_command[conn];
    if (trace) begin
      $display("model cycle %0d conn %0d verdict %0d slice %0d slot %0d state %0d command %0d offset %0d",
               cycle, conn, verdict, key / 256, key % 256, conn_pdu_state[conn], index, slot_offset[key]);
    end
    if (conn_pdu_state[conn] == PDU_ACCEPTED && slot_command[key] != index) begin
      conn_pdu_state[conn] = PDU_LOST;
    end
    case (conn_pdu_state[conn])
      PDU_ACCEPTED: begin
        if (verdict == VERDICT_DIGEST) begin
          slot_digest[key] = 1;
        end
        if (verdict == VERDICT_ABORT) begin
          end_command(key, CODE_ABORTED, slot_offset[key] / commands[index].block_size);
        end else if (conn_pdu_last[conn]) begin
          code = slot_digest[key] ? CODE_DIGEST_ERROR : CODE_GOOD;
          mask = 1 << code;
          expect_completion(key, index, conn, mask, commands[index].block_count,
                            commands[index].block_count, 0);
          slot_command[key] = -1;
        end
      end
      PDU_REJECTED: begin
        expect_reject(key, conn, reject_reason(key, conn), 0);
      end
      PDU_LOST, PDU_DOOMED: begin
        expect_reject(key, conn, REJECT_SLOT_IDLE, 1);
        expect_reject(key, conn, REJECT_CONN_MISMATCH, 1);
      end
      default: begin
      end
    endcase
    conn_pdu_state[conn] = PDU_NONE;
  endfunction

  // A failed header ends its slot's command with an abort verdict only if the parser had already sent
  // its DATAO, which depends on where the beats split the header.
  function automatic void slice_optional_abort(int conn, int slice, int slot);
    int key;
    int index;
    key = slice * 256 + slot;
    index = slot_command[key];
    if (index >= 0 && commands[index].conn == conn) begin
      expect_completion(key, index, conn, 1 << CODE_ABORTED, slot_offset[key] / commands[index].block_size,
                        slot_offset[key] / commands[index].block_size, 1);
      slot_command[key] = -1;
    end else begin
      expect_reject(key, conn, index < 0 ? REJECT_SLOT_IDLE : REJECT_CONN_MISMATCH, 1);
    end
  endfunction

  // parser model
  function automatic int unsigned header_word(int conn, int first);
    return {conn_header[conn][first + 3], conn_header[conn][first + 2],
            conn_header[conn][first + 1], conn_header[conn][first]};
  endfunction

  function automatic void connection_error(int conn);
    if (trace) begin
      $display("model cycle %0d conn %0d connection error", cycle, conn);
    end
    count_event(EVENT_CONN, 1, 1);
    conn_open[conn] = 0;
    conn_phase[conn] = PHASE_HEADER;
    conn_count[conn] = 0;
  endfunction

  function automatic void header_done(int conn);
    logic [7:0] flags;
    logic [7:0] header_length;
    logic [7:0] data_offset;
    int unsigned pdu_length;
    logic [15:0] ttag;
    int unsigned datao;
    int unsigned datal;
    int unsigned digest;
    bit rules;
    int expected_offset;
    flags = conn_header[conn][1];
    header_length = conn_header[conn][2];
    data_offset = conn_header[conn][3];
    pdu_length = header_word(conn, 4);
    ttag = {conn_header[conn][11], conn_header[conn][10]};
    datao = header_word(conn, 12);
    datal = header_word(conn, 16);
    expected_offset = conn_hd[conn] ? 28 : 24;
    rules = flags[0] == conn_hd[conn] && flags[1] == conn_dd[conn] && header_length == 24 &&
            int'(data_offset) == expected_offset && datal >= 1 && datal <= 65507 &&
            pdu_length == 32'(expected_offset) + datal + (conn_dd[conn] ? 4 : 0) && pdu_length <= 65535;
    digest = 32'hFFFFFFFF;
    for (int i = 0; i < 24; i++) begin
      digest = crc32c_step(digest, conn_header[conn][i]);
    end
    digest = ~digest;
    conn_count[conn] = 0;
    if (!rules) begin
      connection_error(conn);
      if (ttag[15:10] == 0) begin
        slice_optional_abort(conn, int'(ttag[9:8]), int'(ttag[7:0]));
      end
    end else if (conn_hd[conn] && digest != header_word(conn, 24)) begin
      count_event(EVENT_HDGST, 1, 1);
      connection_error(conn);
      if (ttag[15:10] != 0) begin
      end else if (conn_datao_beat[conn] < beat_serial) begin
        slice_begin(conn, int'(ttag[9:8]), int'(ttag[7:0]), datao);
        slice_verdict(conn, VERDICT_ABORT);
      end else begin
        slice_optional_abort(conn, int'(ttag[9:8]), int'(ttag[7:0]));
      end
    end else if (ttag[15:10] != 0) begin
      count_event(EVENT_BAD_TTAG, 1, 1);
      conn_left[conn] = int'(pdu_length) - expected_offset;
      conn_phase[conn] = conn_left[conn] > 0 ? PHASE_SKIP : PHASE_HEADER;
    end else begin
      slice_begin(conn, int'(ttag[9:8]), int'(ttag[7:0]), datao);
      conn_left[conn] = int'(datal);
      conn_crc[conn] = 32'hFFFFFFFF;
      conn_phase[conn] = PHASE_DATA;
    end
  endfunction

  function automatic void data_done(int conn);
    if (conn_dd[conn]) begin
      conn_phase[conn] = PHASE_DIGEST;
      conn_count[conn] = 0;
      conn_digest[conn] = 0;
    end else begin
      slice_verdict(conn, VERDICT_GOOD);
      conn_phase[conn] = PHASE_HEADER;
      conn_count[conn] = 0;
    end
  endfunction

  function automatic int parse_step(int conn, rx_beat_t beat, int first, int last);
    logic [7:0] value;
    int count;
    value = beat.data[8*first +: 8];
    case (conn_phase[conn])
      PHASE_HEADER: begin
        conn_header[conn][conn_count[conn]] = value;
        conn_count[conn]++;
        if (conn_count[conn] == 13) begin
          conn_datao_beat[conn] = beat_serial;
          judge_pdu(conn, int'(conn_header[conn][11][1:0]), int'(conn_header[conn][10]));
        end
        if (conn_header[conn][0] != PDU_H2C_DATA && conn_count[conn] == 8) begin
          conn_count[conn] = 0;
          if (header_word(conn, 4) < 8) begin
            connection_error(conn);
          end else begin
            count_event(EVENT_OTHER, 1, 1);
            conn_left[conn] = int'(header_word(conn, 4)) - 8;
            conn_phase[conn] = conn_left[conn] > 0 ? PHASE_SKIP : PHASE_HEADER;
          end
        end else if (conn_header[conn][0] == PDU_H2C_DATA && conn_count[conn] == (conn_hd[conn] ? 28 : 24)) begin
          header_done(conn);
        end
        return first + 1;
      end
      PHASE_DATA: begin
        count = last - first;
        if (count > conn_left[conn]) begin
          count = conn_left[conn];
        end
        for (int i = first; i < first + count; i++) begin
          conn_crc[conn] = crc32c_step(conn_crc[conn], beat.data[8*i +: 8]);
        end
        slice_data(conn, beat, first, count);
        conn_left[conn] -= count;
        if (conn_left[conn] == 0) begin
          data_done(conn);
        end
        return first + count;
      end
      PHASE_DIGEST: begin
        conn_digest[conn][8*conn_count[conn] +: 8] = value;
        conn_count[conn]++;
        if (conn_count[conn] == 4) begin
          conn_count[conn] = 0;
          conn_phase[conn] = PHASE_HEADER;
          if (conn_digest[conn] == ~conn_crc[conn]) begin
            slice_verdict(conn, VERDICT_GOOD);
          end else begin
            count_event(EVENT_DDGST, 1, 1);
            slice_verdict(conn, VERDICT_DIGEST);
          end
        end
        return first + 1;
      end
      default: begin
        count = last - first;
        if (count > conn_left[conn]) begin
          count = conn_left[conn];
        end
        conn_left[conn] -= count;
        if (conn_left[conn] == 0) begin
          conn_phase[conn] = PHASE_HEADER;
        end
        return first + count;
      end
    endcase
  endfunction

  function automatic longint register_low(logic [15:0] address);
    case (address)
      REG_ID: return longint'(ID_VALUE);
      REG_SENSOR_TRIM: return longint'(model_trim);
      REG_SENSOR_TEMP: return longint'(model_temperature);
      REG_ALARM: return longint'({model_alarm_seen, model_alarm_now});
      REG_HDGST_ERRORS: return count_low[EVENT_HDGST];
      REG_DDGST_ERRORS: return count_low[EVENT_DDGST];
      REG_CONN_ERRORS: return count_low[EVENT_CONN];
      REG_OTHER_PDUS: return count_low[EVENT_OTHER];
      REG_BAD_TTAGS: return count_low[EVENT_BAD_TTAG];
      REG_CLOSED_BEATS: return count_low[EVENT_CLOSED];
      REG_BAD_BEATS: return count_low[EVENT_BAD_BEAT];
      default: return 0;
    endcase
  endfunction

  function automatic longint register_high(logic [15:0] address);
    case (address)
      REG_HDGST_ERRORS: return count_high[EVENT_HDGST];
      REG_DDGST_ERRORS: return count_high[EVENT_DDGST];
      REG_CONN_ERRORS: return count_high[EVENT_CONN];
      REG_OTHER_PDUS: return count_high[EVENT_OTHER];
      REG_BAD_TTAGS: return count_high[EVENT_BAD_TTAG];
      REG_CLOSED_BEATS: return count_high[EVENT_CLOSED];
      REG_BAD_BEATS: return count_high[EVENT_BAD_BEAT];
      default: return register_low(address);
    endcase
  endfunction

  function automatic void parse_config(rx_beat_t beat);
    logic [31:0] value;
    logic [15:0] address;
    int conn;
    value = beat.data[31:0];
    address = beat.data[47:32];
    conn = int'(beat.conn);
    if (!beat.data[48]) begin
      expect_read(int'(beat.data[63:56]), address, register_low(address), register_high(address));
      return;
    end
    case (address)
      REG_CONN_CTRL: begin
        if (conn_open[conn] && (conn_phase[conn] == PHASE_DATA || conn_phase[conn] == PHASE_DIGEST)) begin
          if (value[0]) begin
            if (conn_pdu_state[conn] == PDU_ACCEPTED) begin
              slice_optional_abort(conn, conn_pdu_key[conn] / 256, conn_pdu_key[conn] % 256);
            end else if (conn_pdu_state[conn] == PDU_REJECTED) begin
              expect_reject(conn_pdu_key[conn], conn, reject_reason(conn_pdu_key[conn], conn), 1);
            end
            conn_pdu_state[conn] = PDU_NONE;
          end else begin
            slice_verdict(conn, VERDICT_ABORT);
          end
        end
        conn_open[conn] = value[0];
        conn_hd[conn] = value[1];
        conn_dd[conn] = value[2];
        conn_phase[conn] = PHASE_HEADER;
        conn_count[conn] = 0;
      end
      REG_SENSOR_TRIM: begin
        model_trim = value[3:0];
      end
      REG_ALARM: begin
        if (value[1]) begin
          model_alarm_seen = model_alarm_now;
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void parse_beat(rx_beat_t beat);
    int conn;
    int position;
    bit was_open;
    conn = int'(beat.conn);
    if (beat.cfg) begin
      parse_config(beat);
      return;
    end
    if (beat.bytes == 0 || beat.bytes > 64) begin
      count_event(EVENT_BAD_BEAT, 1, 1);
      return;
    end
    rx_bytes_total += longint'(beat.bytes);
    beat_serial++;
    if (!conn_open[conn]) begin
      count_event(EVENT_CLOSED, 1, 1);
      return;
    end
    was_open = 1;
    position = 0;
    while (position < int'(beat.bytes) && conn_open[conn]) begin
      position = parse_step(conn, beat, position, int'(beat.bytes));
    end
    if (was_open && !conn_open[conn]) begin
      count_event(EVENT_CLOSED, 0, 1);
    end
  endfunction

  // beat scheduling
  function automatic void push_beat(int port, rx_beat_t beat);
    int conn;
    conn = int'(beat.conn);
    beat.gate_port = -1;
    beat.gate_count = 0;
    beat.hop_delay = -1;
    if (conn_last_port[conn] >= 0 && conn_last_port[conn] != port) begin
      beat.gate_port = conn_last_port[conn];
      beat.gate_count = conn_last_beat[conn] + 1;
      beat.hop_delay = hop_delay_next;
    end
    conn_last_port[conn] = port;
    conn_last_beat[conn] = rx_scheduled[port];
    rx_scheduled[port]++;
    rx_queue[port].push_back(beat);
  endfunction

  function automatic void push_config(int port, bit write, logic [15:0] address, logic [31:0] value,
                                      int conn, int bytes);
    rx_beat_t beat;
    beat.data = '0;
    for (int i = 0; i < 16; i++) begin
      beat.data[32*i +: 32] = random_u32(STREAM_GENERATE);
    end
    beat.data[31:0] = value;
    beat.data[47:32] = address;
    beat.data[48] = write;
    beat.data[63:56] = 8'(next_tag);
    if (!write) begin
      next_tag = (next_tag + 1) % 256;
    end
    beat.bytes = 7'(bytes);
    beat.conn = 10'(conn);
    beat.cfg = 1'b1;
    beat.gate_command = -1;
    push_beat(port, beat);
  endfunction

  function automatic void write_register(int port, logic [15:0] address, logic [31:0] value, int conn);
    push_config(port, 1, address, value, conn, random_range(STREAM_GENERATE, 0, 127));
  endfunction

  function automatic void read_register(int port, logic [15:0] address);
    int unsigned value;
    int conn;
    value = random_u32(STREAM_GENERATE);
    conn = random_range(STREAM_GENERATE, 0, 1023);
    push_config(port, 0, address, value, conn, random_range(STREAM_GENERATE, 0, 127));
  endfunction

  function automatic void open_connection(int port, int conn, bit hd, bit dd);
    intent_hd[conn] = hd;
    intent_dd[conn] = dd;
    push_config(port, 1, REG_CONN_CTRL, {29'd0, dd, hd, 1'b1}, conn, 64);
  endfunction

  function automatic void close_connection(int port, int conn);
    push_config(port, 1, REG_CONN_CTRL, 32'd0, conn, 64);
  endfunction

  function automatic void read_counters(int port);
    for (int a = REG_HDGST_ERRORS; a <= REG_BAD_BEATS; a += 4) begin
      read_register(port, 16'(a));
    end
  endfunction

  // connection streams
  function automatic void append_byte(int conn, logic [7:0] value);
    conn_stream[conn].push_back(value);
    conn_end[conn]++;
  endfunction

  function automatic void mark_stream(int conn, int gate);
    mark_t mark;
    mark.end_position = conn_end[conn];
    mark.gate = gate;
    conn_marks[conn].push_back(mark);
  endfunction

  function automatic void append_word(int conn, int unsigned value);
    for (int i = 0; i < 4; i++) begin
      append_byte(conn, value[8*i +: 8]);
    end
  endfunction

  // H2CData PDU with data taken from its command, or random beyond the command's end
  function automatic void append_h2c(int conn, int command, int datao, int datal, int fault);
    logic [7:0] header[28];
    command_c c;
    bit hd;
    bit dd;
    int header_bytes;
    int unsigned pdu_length;
    int unsigned digest;
    int unsigned data_digest;
    logic [7:0] value;
    logic [15:0] ttag;
    c = commands[command];
    hd = intent_hd[conn];
    dd = intent_dd[conn];
    header_bytes = hd ? 28 : 24;
    pdu_length = 32'(header_bytes + datal + (dd ? 4 : 0));
    ttag = {6'd0, 2'(c.slice), 8'(c.slot)};
    header[0] = PDU_H2C_DATA;
    header[1] = {6'(random_u32(STREAM_GENERATE)), dd, hd};
    header[2] = 8'd24;
    header[3] = 8'(header_bytes);
    case (fault)
      FAULT_FLAGS: header[1] = header[1] ^ 8'(random_range(STREAM_GENERATE, 1, 2));
      FAULT_HLEN: header[2] = 8'(random_range(STREAM_GENERATE, 25, 255));
      FAULT_PDO: header[3] = hd ? 8'd24 : 8'd28;
      FAULT_PLEN: pdu_length = pdu_length + 32'(random_range(STREAM_GENERATE, 1, 9));
      FAULT_TTAG, FAULT_TTAG_HDGST: ttag[15:10] = 6'(random_range(STREAM_GENERATE, 1, 63));
      default: begin
      end
    endcase
    for (int i = 0; i < 4; i++) begin
      header[4 + i] = pdu_length[8*i +: 8];
    end
    header[8] = 8'(random_u32(STREAM_GENERATE));
    header[9] = 8'(random_u32(STREAM_GENERATE));
    header[10] = ttag[7:0];
    header[11] = ttag[15:8];
    for (int i = 0; i < 4; i++) begin
      header[12 + i] = 8'(datao >> (8 * i));
      header[16 + i] = fault == FAULT_DATAL ? 8'd0 : 8'(datal >> (8 * i));
      header[20 + i] = 8'(random_u32(STREAM_GENERATE));
    end
    digest = 32'hFFFFFFFF;
    for (int i = 0; i < 24; i++) begin
      digest = crc32c_step(digest, header[i]);
    end
    digest = ~digest;
    if (fault == FAULT_HDGST || fault == FAULT_TTAG_HDGST) begin
      digest = digest ^ (32'd1 << random_range(STREAM_GENERATE, 0, 31));
    end
    for (int i = 0; i < 4; i++) begin
      header[24 + i] = digest[8*i +: 8];
    end
    for (int i = 0; i < header_bytes; i++) begin
      append_byte(conn, header[i]);
    end
    data_digest = 32'hFFFFFFFF;
    for (int i = 0; i < datal; i++) begin
      if (datao + i < c.data.size()) begin
        value = c.data[datao + i];
      end else begin
        value = 8'(random_u32(STREAM_GENERATE));
      end
      data_digest = crc32c_step(data_digest, value);
      append_byte(conn, value);
    end
    data_digest = ~data_digest;
    if (fault == FAULT_DDGST) begin
      data_digest = data_digest ^ (32'd1 << random_range(STREAM_GENERATE, 0, 31));
    end
    if (dd) begin
      append_word(conn, data_digest);
    end
    mark_stream(conn, c.issued ? command : -1);
  endfunction

  // only the header of a PDU and a few bytes, for faults that close the connection
  function automatic void append_bad_header(int conn, int command, int datao, int datal, int fault);
    longint start;
    longint keep;
    start = conn_end[conn];
    append_h2c(conn, command, datao, datal, fault);
    keep = longint'((intent_hd[conn] ? 28 : 24) + random_range(STREAM_GENERATE, 0, 40));
    while (conn_end[conn] - start > keep) begin
      void'(conn_stream[conn].pop_back());
      conn_end[conn]--;
    end
    conn_marks[conn][conn_marks[conn].size() - 1].end_position = conn_end[conn];
  endfunction

  function automatic void append_other(int conn, logic [7:0] kind, int unsigned pdu_length);
    append_byte(conn, kind);
    append_byte(conn, 8'(random_u32(STREAM_GENERATE)));
    append_byte(conn, 8'(random_u32(STREAM_GENERATE)));
    append_byte(conn, 8'(random_u32(STREAM_GENERATE)));
    append_word(conn, pdu_length);
    for (int i = 8; i < int'(pdu_length); i++) begin
      append_byte(conn, 8'(random_u32(STREAM_GENERATE)));
    end
    mark_stream(conn, -1);
  endfunction

  // every PDU of a command, in pieces of random length between low and high
  function automatic void append_command(int conn, int command, int low, int high);
    int offset;
    int length;
    int total;
    total = command_total(commands[command]);
    offset = 0;
    while (offset < total) begin
      length = random_range(STREAM_GENERATE, low, high);
      if (length > total - offset) begin
        length = total - offset;
      end
      append_h2c(conn, command, offset, length, FAULT_NONE);
      offset += length;
    end
  endfunction

  function automatic int pending_bytes(int conn);
    return conn_stream[conn].size();
  endfunction

  // one beat of up to count bytes from a connection's stream
  function automatic void schedule_beat(int port, int conn, int count);
    rx_beat_t beat;
    logic [7:0] value;
    int gate;
    longint first;
    beat.data = '0;
    for (int i = 0; i < 16; i++) begin
      beat.data[32*i +: 32] = random_u32(STREAM_GENERATE);
    end
    if (count > conn_stream[conn].size()) begin
      count = conn_stream[conn].size();
    end
    first = conn_position[conn];
    gate = -1;
    for (int i = 0; i < conn_marks[conn].size(); i++) begin
      if (conn_marks[conn][i].end_position > first && conn_marks[conn][i].gate > gate) begin
        gate = conn_marks[conn][i].gate;
      end
      if (conn_marks[conn][i].end_position >= first + longint'(count)) begin
        break;
      end
    end
    for (int i = 0; i < count; i++) begin
      value = conn_stream[conn].pop_front();
      beat.data[8*i +: 8] = value;
    end
    conn_position[conn] += longint'(count);
    while (conn_marks[conn].size() > 0 && conn_marks[conn][0].end_position <= conn_position[conn]) begin
      void'(conn_marks[conn].pop_front());
    end
    beat.bytes = 7'(count);
    beat.conn = 10'(conn);
    beat.cfg = 1'b0;
    beat.gate_command = gate;
    push_beat(port, beat);
  endfunction

  // one burst of count bytes, packed into beats of beat_low to beat_high bytes
  function automatic void schedule_burst(int port, int conn, int count, int beat_low, int beat_high);
    int size;
    while (count > 0 && conn_stream[conn].size() > 0) begin
      size = random_range(STREAM_GENERATE, beat_low, beat_high);
      if (size > count) begin
        size = count;
      end
      schedule_beat(port, conn, size);
      count -= size;
    end
  endfunction

  // interleave the pending bytes of several connections onto one port
  function automatic void schedule_port(int port, int conns[$], int order, int burst_low, int burst_high,
                                        int beat_low, int beat_high);
    int active[$];
    int turn;
    int pick;
    foreach (conns[i]) begin
      if (conn_stream[conns[i]].size() > 0) begin
        active.push_back(conns[i]);
      end
    end
    turn = 0;
    while (active.size() > 0) begin
      if (order == ORDER_RANDOM) begin
        pick = random_range(STREAM_GENERATE, 0, active.size() - 1);
      end else begin
        pick = turn % active.size();
      end
      schedule_burst(port, active[pick], random_range(STREAM_GENERATE, burst_low, burst_high),
                     beat_low, beat_high);
      if (conn_stream[active[pick]].size() == 0) begin
        active.delete(pick);
      end else begin
        turn = pick + 1;
      end
    end
  endfunction

  function automatic void push_bad_beat(int port, int conn, int bytes);
    rx_beat_t beat;
    beat.data = '0;
    for (int i = 0; i < 16; i++) begin
      beat.data[32*i +: 32] = random_u32(STREAM_GENERATE);
    end
    beat.bytes = 7'(bytes);
    beat.conn = 10'(conn);
    beat.cfg = 1'b0;
    beat.gate_command = -1;
    push_beat(port, beat);
  endfunction

  // host memory, written by the AXI slaves
  function automatic void host_write(int port, longint unsigned address, logic [255:0] data,
                                           logic [31:0] strobe);
    longint unsigned byte_address;
    longint page;
    command_c c;
    longint index;
    bit first;
    first = 1;
    for (int j = 0; j < 32; j++) begin
      if (!strobe[j]) begin
        continue;
      end
      byte_address = address + longint'(j);
      page = longint'(byte_address >> 12);
      if (first) begin
        first = 0;
        if (!page_owner.exists(page)) begin
          fail($sformatf("axi%0d write at %012x outside every buffer", port, byte_address));
          return;
        end
        c = commands[page_owner[page]];
        if (c.slice != port) begin
          fail($sformatf("axi%0d write at %012x for command %0d of slice %0d", port, byte_address,
                         c.index, c.slice));
        end
        if (c.abandoned) begin
          fail($sformatf("axi%0d write at %012x for command %0d abandoned at reset", port, byte_address,
                         c.index));
        end
        if (c.beat_seen.exists(longint'(address >> 5))) begin
          fail($sformatf("axi%0d beat address %012x written twice in command %0d", port, address, c.index));
        end
        c.beat_seen[longint'(address >> 5)] = 1;
      end
      index = longint'(byte_address) - longint'(c.buffer);
      if (index < 0 || index >= longint'(c.image.size())) begin
        fail($sformatf("axi%0d write at %012x outside command %0d buffer %012x size %0d", port,
                       byte_address, c.index, c.buffer, c.image.size()));
        continue;
      end
      if (index >= longint'(c.allowed_end)) begin
        fail($sformatf("axi%0d write at %012x (command %0d byte %0d) beyond the data received (%0d)", port,
                       byte_address, c.index, index, c.allowed_end));
      end
      if (data[8*j +: 8] !== c.image[index]) begin
        fail($sformatf("axi%0d command %0d byte %0d (block %0d, %0d) expected %02x seen %02x", port,
                       c.index, index, index / (c.block_size + 8), index % (c.block_size + 8),
                       c.image[index], data[8*j +: 8]));
      end
      if (c.written[index]) begin
        fail($sformatf("axi%0d command %0d byte %0d written twice", port, c.index, index));
      end else begin
        c.written[index] = 1;
        c.written_count++;
      end
    end
  endfunction

  // status words
  function automatic void check_status(logic [63:0] word);
    int key;
    logic [3:0] kind;
    logic [9:0] conn;
    logic [3:0] code;
    int blocks;
    int tag;
    bit found;
    int missing;
    command_c c;
    kind = word[63:60];
    key = int'(word[57:56]) * 256 + int'(word[55:48]);
    conn = word[41:32];
    code = word[19:16];
    blocks = int'(word[15:0]);
    status_words++;
    if (trace) begin
      $display("model cycle %0d status %016x", cycle, word);
    end
    case (kind)
      STATUS_COMPLETION: begin
        if (word[59:58] != 0 || word[47:42] != 0 || word[31:20] != 0) begin
          fail($sformatf("completion %016x has bits set outside its fields", word));
        end
        found = 0;
        // match a required entry before an optional one, since a replaced command's optional
        // completion can look exactly like its successor's
        for (int i = 0; i < 2 * expected_completion[key].size() && !found; i++) begin
          completion_t entry;
          int position;
          position = i % expected_completion[key].size();
          entry = expected_completion[key][position];
          if (entry.optional == (i >= expected_completion[key].size()) && entry.conn == conn &&
              entry.code_mask[code] && blocks >= entry.blocks_low && blocks <= entry.blocks_high) begin
            found = 1;
            if (!entry.optional) begin
              required_pending--;
            end
            if (entry.command >= 0) begin
              c = commands[entry.command];
              if (c.bursts_open > 0) begin
                fail($sformatf("completion of command %0d (slice %0d slot %0d) code %0d with %0d B responses not yet in",
                               c.index, c.slice, c.slot, code, c.bursts_open));
              end
              missing = 0;
              for (int b = 0; b < blocks * (c.block_size + 8) && b < c.image.size(); b++) begin
                if (!c.written[b]) begin
                  missing++;
                end
              end
              if (missing > 0) begin
                fail($sformatf("completion of command %0d (slice %0d slot %0d) code %0d reports %0d blocks but %0d of their %0d bytes are not written",
                               c.index, c.slice, c.slot, code, blocks, missing, blocks * (c.block_size + 8)));
              end
            end
            expected_completion[key].delete(position);
            break;
          end
        end
        if (!found) begin
          string hint;
          hint = "none expected";
          if (expected_completion[key].size() > 0) begin
            hint = $sformatf("expected conn %0d code mask %02x blocks %0d..%0d",
                             expected_completion[key][0].conn, expected_completion[key][0].code_mask,
                             expected_completion[key][0].blocks_low, expected_completion[key][0].blocks_high);
          end
          for (int i = commands.size() - 1; i >= 0; i--) begin
            if (commands[i].slice * 256 + commands[i].slot == key && commands[i].conn == conn) begin
              hint = $sformatf("%s, command %0d has %0d of %0d bytes written", hint, i, commands[i].written_count,
                               commands[i].image.size());
              break;
            end
          end
          fail($sformatf("unexpected completion slice %0d slot %0d conn %0d code %0d blocks %0d (%s)",
                         key / 256, key % 256, conn, code, blocks, hint));
        end
      end
      STATUS_REJECT: begin
        if (word[59:58] != 0 || word[47:42] != 0 || word[31:20] != 0 || word[15:0] != 0) begin
          fail($sformatf("reject %016x has bits set outside its fields", word));
        end
        found = 0;
        for (int i = 0; i < 2 * expected_reject[key].size() && !found; i++) begin
          reject_t entry;
          int position;
          position = i % expected_reject[key].size();
          entry = expected_reject[key][position];
          if (entry.optional == (i >= expected_reject[key].size()) && entry.conn == conn && entry.reason == code) begin
            found = 1;
            if (!entry.optional) begin
              required_pending--;
            end
            expected_reject[key].delete(position);
          end
        end
        if (!found) begin
          fail($sformatf("unexpected reject slice %0d slot %0d conn %0d reason %0d", key / 256, key % 256,
                         conn, code));
        end
      end
      STATUS_READ: begin
        tag = int'(word[55:48]);
        if (word[59:56] != 0) begin
          fail($sformatf("read response %016x has bits 59:56 set", word));
        end
        if (!expected_read[tag].valid) begin
          fail($sformatf("unexpected read response tag %0d address %04x data %08x", tag, word[47:32],
                         word[31:0]));
        end else begin
          if (word[47:32] != expected_read[tag].address) begin
            fail($sformatf("read response tag %0d address %04x, expected %04x", tag, word[47:32],
                           expected_read[tag].address));
          end
          if (longint'(word[31:0]) < expected_read[tag].low || longint'(word[31:0]) > expected_read[tag].high) begin
            fail($sformatf("read of %04x (tag %0d) expected %0d..%0d seen %0d", expected_read[tag].address,
                           tag, expected_read[tag].low, expected_read[tag].high, word[31:0]));
          end
          expected_read[tag].valid = 0;
          required_pending--;
        end
      end
      default: begin
        fail($sformatf("status word %016x of unknown type", word));
      end
    endcase
  endfunction

  function automatic bit stimulus_empty();
    return rx_queue[0].size() == 0 && rx_queue[1].size() == 0 && command_queue.size() == 0;
  endfunction

  // The bench calls the model through these methods, which Verilator keeps out of line. Package
  // functions are inlined at every call, which made the bench too large to compile.
  class model;

    static function automatic void fail(string text);
      rxe_model_pkg::fail(text);
    endfunction

    static function automatic int command_total(command_c c);
      return rxe_model_pkg::command_total(c);
    endfunction

    static function automatic int unsigned random_u32(int stream);
      return rxe_model_pkg::random_u32(stream);
    endfunction

    static function automatic int random_range(int stream, int low, int high);
      return rxe_model_pkg::random_range(stream, low, high);
    endfunction

    static function automatic bit random_percent(int stream, int percent);
      return rxe_model_pkg::random_percent(stream, percent);
    endfunction

    static function automatic void reset_model();
      rxe_model_pkg::reset_model();
    endfunction

    static function automatic void init_model(int unsigned seed);
      rxe_model_pkg::init_model(seed);
    endfunction

    static function automatic void expect_completion(int key, int command, int conn, int code_mask,
                                                     int blocks_low, int blocks_high, bit optional);
      rxe_model_pkg::expect_completion(key, command, conn, code_mask, blocks_low, blocks_high, optional);
    endfunction

    static function automatic void expect_reject(int key, int conn, int reason, bit optional);
      rxe_model_pkg::expect_reject(key, conn, reason, optional);
    endfunction

    static function automatic void drop_optional();
      rxe_model_pkg::drop_optional();
    endfunction

    static function automatic void report_missing();
      rxe_model_pkg::report_missing();
    endfunction

    static function automatic int create_command(int slice, int slot, int conn, int block_count,
                                                 int block_size, int offset, bit guard, bit reference_on,
                                                 bit application);
      return rxe_model_pkg::create_command(slice, slot, conn, block_count, block_size, offset, guard,
                                           reference_on, application);
    endfunction

    static function automatic logic [127:0] command_beat_a(command_c c);
      return rxe_model_pkg::command_beat_a(c);
    endfunction

    static function automatic logic [127:0] command_beat_b(int slice, int slot, int conn);
      return rxe_model_pkg::command_beat_b(slice, slot, conn);
    endfunction

    static function automatic void push_command_beat(logic [127:0] data, int command, bit last);
      rxe_model_pkg::push_command_beat(data, command, last);
    endfunction

    static function automatic void push_lone_beat_b(int slice, int slot, int conn);
      rxe_model_pkg::push_lone_beat_b(slice, slot, conn);
    endfunction

    static function automatic void lone_beat_b(int key, int conn);
      rxe_model_pkg::lone_beat_b(key, conn);
    endfunction

    static function automatic void issue_command(int index);
      rxe_model_pkg::issue_command(index);
    endfunction

    static function automatic void load_command(int index);
      rxe_model_pkg::load_command(index);
    endfunction

    static function automatic void take_command_beat();
      rxe_model_pkg::take_command_beat();
    endfunction

    static function automatic void parse_beat(rx_beat_t beat);
      rxe_model_pkg::parse_beat(beat);
    endfunction

    static function automatic void write_register(int port, logic [15:0] address, logic [31:0] value,
                                                  int conn);
      rxe_model_pkg::write_register(port, address, value, conn);
    endfunction

    static function automatic void read_register(int port, logic [15:0] address);
      rxe_model_pkg::read_register(port, address);
    endfunction

    static function automatic void open_connection(int port, int conn, bit hd, bit dd);
      rxe_model_pkg::open_connection(port, conn, hd, dd);
    endfunction

    static function automatic void close_connection(int port, int conn);
      rxe_model_pkg::close_connection(port, conn);
    endfunction

    static function automatic void read_counters(int port);
      rxe_model_pkg::read_counters(port);
    endfunction

    static function automatic void append_h2c(int conn, int command, int datao, int datal, int fault);
      rxe_model_pkg::append_h2c(conn, command, datao, datal, fault);
    endfunction

    static function automatic void append_bad_header(int conn, int command, int datao, int datal, int fault);
      rxe_model_pkg::append_bad_header(conn, command, datao, datal, fault);
    endfunction

    static function automatic void append_other(int conn, logic [7:0] kind, int unsigned pdu_length);
      rxe_model_pkg::append_other(conn, kind, pdu_length);
    endfunction

    static function automatic void append_command(int conn, int command, int low, int high);
      rxe_model_pkg::append_command(conn, command, low, high);
    endfunction

    static function automatic int pending_bytes(int conn);
      return rxe_model_pkg::pending_bytes(conn);
    endfunction

    static function automatic void schedule_burst(int port, int conn, int count, int beat_low, int beat_high);
      rxe_model_pkg::schedule_burst(port, conn, count, beat_low, beat_high);
    endfunction

    static function automatic void schedule_port(int port, int conns[$], int order, int burst_low,
                                                 int burst_high, int beat_low, int beat_high);
      rxe_model_pkg::schedule_port(port, conns, order, burst_low, burst_high, beat_low, beat_high);
    endfunction

    static function automatic void push_bad_beat(int port, int conn, int bytes);
      rxe_model_pkg::push_bad_beat(port, conn, bytes);
    endfunction

    static function automatic void host_write(int port, longint unsigned address, logic [255:0] data,
                                              logic [31:0] strobe);
      rxe_model_pkg::host_write(port, address, data, strobe);
    endfunction

    static function automatic void check_status(logic [63:0] word);
      rxe_model_pkg::check_status(word);
    endfunction

    static function automatic bit stimulus_empty();
      return rxe_model_pkg::stimulus_empty();
    endfunction

  endclass

endpackage
