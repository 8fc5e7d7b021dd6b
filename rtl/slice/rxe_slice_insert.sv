module rxe_slice_insert (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  advance,
  input  logic                                  clear_valid,
  input  logic                                  clear_entry,

  input  logic                                  in_valid,
  input  logic                                  in_entry,
  input  logic [7:0]                            in_slot,
  input  logic                                  in_stale,
  input  logic                                  in_take,
  input  logic [8*rxe_pkg::SLICE_BYTES-1:0]     in_data,
  input  logic [5:0]                            in_split,
  input  logic                                  in_block_end,
  input  logic                                  in_flush,
  input  logic [6:0]                            in_total,
  input  logic [4:0]                            in_lane,
  input  logic [4:0]                            in_first_lane,
  input  logic [42:0]                           in_beat,
  input  logic [63:0]                           in_protection,
  input  logic                                  in_marker,
  input  logic [3:0]                            in_code,
  input  logic [9:0]                            in_conn,
  input  logic [15:0]                           in_blocks,

  output logic                                  stage_valid,
  output logic                                  stage_entry,

  output logic                                  next_valid,
  output logic                                  next_entry,
  output logic [7:0]                            next_slot,
  output logic                                  next_stale,
  output logic                                  next_take,
  output logic [8*rxe_pkg::SLICE_BYTES+63:0]    next_chunk,
  output logic                                  next_flush,
  output logic [6:0]                            next_total,
  output logic                                  next_push,
  output logic                                  next_carry,
  output logic                                  next_full,
  output logic [31:0]                           next_parked,
  output logic [4:0]                            next_lane,
  output logic [4:0]                            next_first_lane,
  output logic [42:0]                           next_beat,
  output logic                                  next_marker,
  output logic [3:0]                            next_code,
  output logic [9:0]                            next_conn,
  output logic [15:0]                           next_blocks
);

  localparam int BYTES = rxe_pkg::SLICE_BYTES;
  localparam int BITS = 8 * BYTES;
  localparam int LANES = BYTES + 8;
  localparam int GROUPS = (LANES + 3) / 4;

  logic            s5_valid;
  logic            s5_entry;
  logic [7:0]      s5_slot;
  logic            s5_stale;
  logic            s5_take;
  logic [BITS-1:0] s5_data;
  logic [5:0]      s5_split [GROUPS];
  logic            s5_block_end [GROUPS];
  logic            s5_flush;
  logic [6:0]      s5_total;
  logic [4:0]      s5_lane;
  logic [4:0]      s5_first_lane;
  logic [42:0]     s5_beat;
  logic [63:0]     s5_protection;
  logic            s5_marker;
  logic [3:0]      s5_code;
  logic [9:0]      s5_conn;
  logic [15:0]     s5_blocks;
  logic            s5_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= in_valid;
    end
  end

  rxe_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clock)
  );

  always_ff @(posedge s5_clock) begin
    s5_entry <= in_entry;
    s5_slot <= in_slot;
    s5_stale <= in_stale | (clear_valid & (in_entry == clear_entry));
    s5_take <= in_take;
    s5_data <= in_data;
    for (int copy = 0; copy < GROUPS; copy++) begin
      s5_split[copy] <= in_split;
      s5_block_end[copy] <= in_block_end;
    end
    s5_flush <= in_flush;
    s5_total <= in_total;
    s5_lane <= in_lane;
    s5_first_lane <= in_first_lane;
    s5_beat <= in_beat;
    s5_protection <= in_protection;
    s5_marker <= in_marker;
    s5_code <= in_code;
    s5_conn <= in_conn;
    s5_blocks <= in_blocks;
  end

  // lanes below the first new byte come from the park register
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      next_parked[lane] = (5'(lane) < s5_lane);
    end
  end

  // The protection field goes in after the block's last byte. Every four lanes have
  // their own copy of the split and the block end, which steer the whole chunk.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_chunk[8*lane+:8] = 8'd0;
      if (lane < BYTES && (!s5_block_end[lane / 4] || 6'(lane) < s5_split[lane / 4])) begin
        next_chunk[8*lane+:8] = s5_data[8*lane+:8];
      end else if (s5_block_end[lane / 4] && lane >= 8 && 6'(lane - 8) >= s5_split[lane / 4] && lane - 8 < BYTES) begin
        next_chunk[8*lane+:8] = s5_data[8*(lane-8)+:8];
      end
      for (int index = 0; index < 8; index++) begin
        if (s5_block_end[lane / 4] && lane >= index && 6'(lane - index) == s5_split[lane / 4]) begin
          next_chunk[8*lane+:8] = s5_protection[8*index+:8];
        end
      end
    end
  end

  assign stage_valid = s5_valid;
  assign stage_entry = s5_entry;

  assign next_valid = s5_valid;
  assign next_entry = s5_entry;
  assign next_slot = s5_slot;
  assign next_stale = s5_stale;
  assign next_take = s5_take;
  assign next_flush = s5_flush;
  assign next_total = s5_total;
  assign next_push = s5_take & (s5_flush | (s5_total >= 7'd32));
  assign next_carry = s5_take & ((s5_total >= 7'd64) | (s5_flush & (s5_total > 7'd32)));
  assign next_full = (s5_total >= 7'd32);
  assign next_lane = s5_lane;
  assign next_first_lane = s5_first_lane;
  assign next_beat = s5_beat;
  assign next_marker = s5_marker;
  assign next_code = s5_code;
  assign next_conn = s5_conn;
  assign next_blocks = s5_blocks;

endmodule
