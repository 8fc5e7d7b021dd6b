module rxe_slice_guard (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              advance,
  input  logic                              clear_valid,
  input  logic                              clear_entry,

  input  logic                              in_valid,
  input  logic                              in_entry,
  input  logic [7:0]                        in_slot,
  input  logic                              in_take,
  input  logic                              in_reset,
  input  logic [8*rxe_pkg::SLICE_BYTES-1:0] in_data,
  input  logic [5:0]                        in_bytes,
  input  logic [5:0]                        in_split,
  input  logic                              in_block_end,
  input  logic                              in_flush,
  input  logic [6:0]                        in_total,
  input  logic [4:0]                        in_lane,
  input  logic [4:0]                        in_first_lane,
  input  logic [42:0]                       in_beat,
  input  logic                              in_guard_enable,
  input  logic [15:0]                       in_application,
  input  logic [31:0]                       in_reference,
  input  logic                              in_marker,
  input  logic [3:0]                        in_code,
  input  logic [9:0]                        in_conn,
  input  logic [15:0]                       in_blocks,

  input  logic                              fill_valid,
  input  logic                              fill_entry,
  input  logic [15:0]                       fill_guard,
  output logic [15:0]                       row_guard [2],

  output logic [2:0]                        stage_valid,
  output logic [2:0]                        stage_entry,

  output logic                              next_valid,
  output logic                              next_entry,
  output logic [7:0]                        next_slot,
  output logic                              next_stale,
  output logic                              next_take,
  output logic [8*rxe_pkg::SLICE_BYTES-1:0] next_data,
  output logic [5:0]                        next_split,
  output logic                              next_block_end,
  output logic                              next_flush,
  output logic [6:0]                        next_total,
  output logic [4:0]                        next_lane,
  output logic [4:0]                        next_first_lane,
  output logic [42:0]                       next_beat,
  output logic [63:0]                       next_protection,
  output logic                              next_marker,
  output logic [3:0]                        next_code,
  output logic [9:0]                        next_conn,
  output logic [15:0]                       next_blocks
);

  localparam int BYTES = rxe_pkg::SLICE_BYTES;
  localparam int BITS = 8 * BYTES;
  localparam int PASS = 1 + 8 + 1 + BITS + 6 + 1 + 1 + 7 + 5 + 5 + 43 + 1 + 16 + 32 + 1 + 4 + 10 + 16;

  logic [PASS-1:0] pass_in;
  logic [PASS-1:0] s3_pass;
  logic [PASS-1:0] crc_pass;
  logic [PASS-1:0] s4_pass;
  logic            s3_valid;
  logic            s3_stale;
  logic            s3_reset;
  logic [5:0]      s3_new_shift [16];
  logic            crc_valid;
  logic            crc_stale;
  logic            crc_reset;
  logic            s4_valid;
  logic            s4_stale;
  logic            s4_reset;
  logic [15:0]     s4_old;
  logic [15:0]     s4_new;
  logic            s3_clock;
  logic            s4_clock;

  assign pass_in = {in_entry, in_slot, in_take, in_data, in_split, in_block_end, in_flush,
                    in_total, in_lane, in_first_lane, in_beat, in_guard_enable, in_application,
                    in_reference, in_marker, in_code, in_conn, in_blocks};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      crc_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= in_valid;
      crc_valid <= s3_valid;
      s4_valid <= crc_valid;
    end
  end

  // block rotator
  rxe_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clock)
  );

  always_ff @(posedge s3_clock) begin
    s3_pass <= pass_in;
    s3_stale <= clear_valid & (in_entry == clear_entry);
    s3_reset <= in_reset;
    for (int copy = 0; copy < 16; copy++) begin
      s3_new_shift[copy] <= 6'(BYTES) - in_bytes;
    end
  end

  logic            s3_entry;
  logic [BITS-1:0] s3_data;
  logic [5:0]      s3_split;

  assign s3_entry = s3_pass[PASS-1];
  assign s3_data = s3_pass[PASS-11-:BITS];
  assign s3_split = s3_pass[PASS-11-BITS-:6];

  logic [BITS-1:0] old_aligned;
  logic [BITS-1:0] new_masked;
  logic [BITS-1:0] new_aligned;
  logic [BITS-1:0] crc_old_data;
  logic [BITS-1:0] crc_new_data;
  logic            crc_entry;
  logic [5:0]      crc_split;
  logic [255:0]    crc_matrix;
  logic [255:0]    s4_matrix;
  logic [15:0]     old_crc;
  logic [15:0]     new_crc;
  logic            crc_clock;

  // right-align each part, and the leading zeros leave its CRC unchanged
  always_comb begin
    for (int lane = 0; lane < BYTES; lane++) begin
      new_masked[8*lane+:8] = (6'(lane) >= s3_split) ? s3_data[8*lane+:8] : 8'd0;
    end
  end

  assign old_aligned = s3_data << (8 * (6'(BYTES) - s3_split));
  // The new part's shift is taken a stage early, and every few lanes have their own
  // copy of it, because each shift bit steers the whole beat.
  logic [BITS-1:0] new_level [7];

  always_comb begin
    new_level[0] = new_masked;
    for (int level = 0; level < 6; level++) begin
      for (int lane = 0; lane < BYTES; lane++) begin
        if (!s3_new_shift[16 * lane / BYTES][level]) begin
          new_level[level+1][8*lane+:8] = new_level[level][8*lane+:8];
        end else if (lane >= (1 << level)) begin
          new_level[level+1][8*lane+:8] = new_level[level][8*(lane-(1 << level))+:8];
        end else begin
          new_level[level+1][8*lane+:8] = 8'd0;
        end
      end
    end
  end

  assign new_aligned = new_level[6];

  rxe_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (advance & s3_valid),
    .test_enable (scan_en),
    .gated_clk   (crc_clock)
  );

  always_ff @(posedge crc_clock) begin
    crc_pass <= s3_pass;
    crc_stale <= s3_stale | (clear_valid & (s3_entry == clear_entry));
    crc_reset <= s3_reset;
    crc_old_data <= old_aligned;
    crc_new_data <= new_aligned;
  end

  assign crc_entry = crc_pass[PASS-1];
  assign crc_split = crc_pass[PASS-11-BITS-:6];

  // data-only CRC of each part, a stage ahead of the guard update
  rxe_slice_crc16 #(.BYTES(BYTES)) u_old_crc (
    .data (crc_old_data),
    .crc  (old_crc)
  );

  rxe_slice_crc16 #(.BYTES(BYTES)) u_new_crc (
    .data (crc_new_data),
    .crc  (new_crc)
  );

  // the guard loop gets its zero-byte matrix ready-made
  rxe_slice_crc_matrix #(.BYTES(BYTES)) u_matrix (
    .count  (crc_split),
    .matrix (crc_matrix)
  );

  rxe_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (advance & crc_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clock)
  );

  always_ff @(posedge s4_clock) begin
    s4_pass <= crc_pass;
    s4_stale <= crc_stale | (clear_valid & (crc_entry == clear_entry));
    s4_reset <= crc_reset;
    s4_old <= old_crc;
    s4_new <= new_crc;
    s4_matrix <= crc_matrix;
  end

  // guard update, once a beat
  logic            s4_entry;
  logic            s4_take;
  logic [15:0]     s4_guard;
  logic            s4_block_end;
  logic            s4_guard_enable;
  logic [15:0]     s4_application;
  logic [31:0]     s4_reference;
  logic [15:0]     guard [2];
  logic [15:0]     advanced;
  logic [15:0]     guard_value;
  logic [1:0]      guard_clock;

  assign s4_entry = s4_pass[PASS-1];
  assign s4_take = s4_pass[PASS-10];
  assign s4_block_end = s4_pass[PASS-17-BITS];
  assign {s4_guard_enable, s4_application, s4_reference} = s4_pass[79:31];

  assign s4_guard = guard[s4_entry];

  always_comb begin
    for (int out_bit = 0; out_bit < 16; out_bit++) begin
      advanced[out_bit] = ^(s4_guard & s4_matrix[16*out_bit+:16]);
    end
  end

  assign guard_value = advanced ^ s4_old;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic mine;

    assign mine = advance & s4_valid & (s4_entry == 1'(entry)) & (s4_take | s4_reset);

    rxe_clock_gate u_guard_gate (
      .clk         (clk),
      .enable      (mine | (fill_valid & (fill_entry == 1'(entry)))),
      .test_enable (scan_en),
      .gated_clk   (guard_clock[entry])
    );

    logic [15:0] guard_q;

    always_ff @(posedge guard_clock[entry]) begin
      if (!mine) begin
        guard_q <= fill_guard;
      end else if (s4_reset) begin
        guard_q <= 16'd0;
      end else begin
        guard_q <= s4_block_end ? s4_new : guard_value;
      end
    end

    assign guard[entry] = guard_q;
    assign row_guard[entry] = guard_q;
  end

  assign stage_valid = {s4_valid, crc_valid, s3_valid};
  assign stage_entry = {s4_entry, crc_entry, s3_entry};

  // protection field, most significant byte first
  logic [15:0] guard_field;
  logic [63:0] field;

  assign guard_field = s4_guard_enable ? guard_value : 16'hFFFF;
  assign field = {guard_field, s4_application, s4_reference};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      next_protection[8*index+:8] = field[8*(7-index)+:8];
    end
  end

  assign next_valid = s4_valid;
  assign next_stale = s4_stale;
  assign {next_entry, next_slot, next_take, next_data, next_split, next_block_end, next_flush,
          next_total, next_lane, next_first_lane, next_beat} = s4_pass[PASS-1:80];
  assign {next_marker, next_code, next_conn, next_blocks} = s4_pass[30:0];

endmodule
