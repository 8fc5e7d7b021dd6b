module rxe_slice_dest (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  advance,
  output logic                                  advance_ready,
  input  logic                                  clear_valid,
  input  logic                                  clear_entry,

  input  logic                                  in_valid,
  input  logic                                  in_entry,
  input  logic [7:0]                            in_slot,
  input  logic                                  in_stale,
  input  logic                                  in_take,
  input  logic [8*rxe_pkg::SLICE_BYTES+63:0]    in_chunk,
  input  logic                                  in_flush,
  input  logic [6:0]                            in_total,
  input  logic                                  in_push,
  input  logic                                  in_carry,
  input  logic                                  in_full,
  input  logic [31:0]                           in_parked,
  input  logic [4:0]                            in_lane,
  input  logic [4:0]                            in_first_lane,
  input  logic [42:0]                           in_beat,
  input  logic                                  in_marker,
  input  logic [3:0]                            in_code,
  input  logic [9:0]                            in_conn,
  input  logic [15:0]                           in_blocks,

  input  logic                                  fill_valid,
  input  logic                                  fill_entry,
  input  logic [255:0]                          fill_park,
  output logic [255:0]                          row_park [2],

  output logic [1:0]                            stage_valid,
  output logic [1:0]                            stage_entry,

  input  logic                                  push_room,
  output logic                                  push_valid,
  output logic [255:0]                          push_data,
  output logic [255:0]                          push_data_copy,
  output logic [31:0]                           push_strobe,
  output logic [42:0]                           push_beat,
  output logic [7:0]                            push_slot,
  output logic                                  push_stale,
  output logic                                  push_last,

  input  logic                                  marker_room,
  output logic                                  marker_valid,
  output logic [7:0]                            marker_slot,
  output logic [9:0]                            marker_conn,
  output logic [3:0]                            marker_code,
  output logic [15:0]                           marker_blocks
);

  localparam int BYTES = rxe_pkg::SLICE_BYTES;
  localparam int LANES = BYTES + 8;
  localparam int CARRY = (LANES > 32) ? LANES : 32;
  localparam int WINDOW = 32 + CARRY;
  localparam int GROUPS = (WINDOW + 3) / 4;

  // stage register
  logic              s6_valid;
  logic              s6_entry;
  logic [7:0]        s6_slot;
  logic              s6_stale;
  logic              s6_take;
  logic [8*LANES-1:0] s6_chunk;
  logic              s6_flush;
  logic [6:0]        s6_total;
  logic              s6_push;
  logic              s6_carry;
  logic              s6_full;
  logic [31:0]       s6_parked;
  logic [4:0]        s6_lane [GROUPS];
  logic [GROUPS-1:0] s6_entry_copy;
  logic [31:0]       s6_strobe;
  logic [42:0]       s6_beat;
  logic [42:0]       s6_beat_next;
  logic              s6_marker;
  logic [3:0]        s6_code;
  logic [9:0]        s6_conn;
  logic [15:0]       s6_blocks;
  logic              s6_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else if (advance) begin
      s6_valid <= in_valid;
    end
  end

  rxe_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clock)
  );

  always_ff @(posedge s6_clock) begin
    s6_entry <= in_entry;
    s6_slot <= in_slot;
    s6_stale <= in_stale | (clear_valid & (in_entry == clear_entry));
    s6_take <= in_take;
    s6_chunk <= in_chunk;
    s6_flush <= in_flush;
    s6_total <= in_total;
    s6_push <= in_push;
    s6_carry <= in_carry;
    s6_full <= in_full;
    s6_parked <= in_parked;
    for (int copy = 0; copy < GROUPS; copy++) begin
      s6_lane[copy] <= in_lane;
      s6_entry_copy[copy] <= in_entry;
    end
    for (int lane = 0; lane < 32; lane++) begin
      s6_strobe[lane] <= (5'(lane) >= in_first_lane) & (in_full | (7'(lane) < in_total));
    end
    s6_beat <= in_beat;
    s6_beat_next <= in_beat + 43'd1;
    s6_marker <= in_marker;
    s6_code <= in_code;
    s6_conn <= in_conn;
    s6_blocks <= in_blocks;
  end

  // tail of a beat that reaches past a second AXI beat, and the completion marker
  typedef enum logic [1:0] {
    TAIL_IDLE,
    TAIL_DRAIN,
    TAIL_MARK
  } tail_state_t;

  tail_state_t        tail_state;
  logic [8*CARRY-1:0] carry;
  logic [5:0]         carry_count;
  logic [31:0]        carry_strobe;
  logic [42:0]        carry_beat;
  logic               carry_flush;
  logic               tail_entry;
  logic [7:0]         tail_slot;
  logic               tail_stale;
  logic               tail_marker;
  logic [3:0]         tail_code;
  logic [9:0]         tail_conn;
  logic [15:0]        tail_blocks;

  logic act;
  logic [15:0] draining;
  logic drain_next;
  logic drain_push;
  logic drain_more;
  logic drain_end;
  logic mark_done;

  assign advance_ready = (tail_state == TAIL_IDLE) & (~s6_valid | ~s6_push | push_room);
  assign act = advance & s6_valid;
  assign drain_push = draining[0] & push_room;
  assign drain_more = carry_flush & (carry_count > 6'd32);
  assign drain_end = drain_push & ~drain_more;
  assign mark_done = (tail_state == TAIL_MARK) & marker_room;

  // destination rotator
  logic [255:0]        park [2];
  logic [8*WINDOW-1:0] rotated;
  logic [8*WINDOW-1:0] window;

  // Every four lanes of the window have their own copy of the lane and of the entry,
  // because each shift bit and the park select steer the whole window.
  logic [8*WINDOW-1:0] shift_level [6];

  always_comb begin
    shift_level[0] = {{(8*(WINDOW-LANES)){1'b0}}, s6_chunk};
    for (int level = 0; level < 5; level++) begin
      for (int lane = 0; lane < WINDOW; lane++) begin
        if (!s6_lane[lane / 4][level]) begin
          shift_level[level+1][8*lane+:8] = shift_level[level][8*lane+:8];
        end else if (lane >= (1 << level)) begin
          shift_level[level+1][8*lane+:8] = shift_level[level][8*(lane-(1 << level))+:8];
        end else begin
          shift_level[level+1][8*lane+:8] = 8'd0;
        end
      end
    end
  end

  assign rotated = shift_level[5];

  always_comb begin
    for (int lane = 0; lane < WINDOW; lane++) begin
      if (lane < 32 && s6_parked[lane % 32]) begin
        window[8*lane+:8] = park[s6_entry_copy[lane / 4]][8*lane+:8];
      end else begin
        window[8*lane+:8] = rotated[8*lane+:8];
      end
    end
  end

  // write master input
  // The drain select is held in several equal registers, because it steers every byte
  // of the write buffer input. The data leaves in two copies with their own selects,
  // each loading half of the buffer.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      push_data[8*lane+:8] = draining[2 + lane / 8] ? carry[8*lane+:8] : window[8*lane+:8];
      push_data_copy[8*lane+:8] = draining[7 + lane / 8] ? carry[8*lane+:8] : window[8*lane+:8];
      push_strobe[lane] = draining[1] ? carry_strobe[lane] : s6_strobe[lane];
    end
    push_valid = draining[0] ? drain_push : act & s6_push;
    if (draining[6]) begin
      push_beat = carry_beat;
      push_slot = tail_slot;
      push_stale = tail_stale;
      push_last = carry_flush & ~drain_more;
    end else begin
      push_beat = s6_beat;
      push_slot = s6_slot;
      push_stale = s6_stale;
      push_last = s6_flush & ~s6_carry;
    end
  end

  assign marker_valid = mark_done;
  assign marker_slot = tail_slot;
  assign marker_conn = tail_conn;
  assign marker_code = tail_code;
  assign marker_blocks = tail_blocks;

  assign drain_next = ((tail_state == TAIL_IDLE) & act & s6_take & s6_carry)
                      | ((tail_state == TAIL_DRAIN) & ~drain_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= '0;
    end else begin
      draining <= {16{drain_next}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_state <= TAIL_IDLE;
    end else begin
      case (tail_state)
        TAIL_IDLE: begin
          if (act & s6_take & s6_carry) begin
            tail_state <= TAIL_DRAIN;
          end else if (act & s6_marker) begin
            tail_state <= TAIL_MARK;
          end
        end
        TAIL_DRAIN: begin
          if (drain_end) begin
            tail_state <= tail_marker ? TAIL_MARK : TAIL_IDLE;
          end
        end
        default: begin
          if (mark_done) begin
            tail_state <= TAIL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      tail_entry <= s6_entry;
      tail_slot <= s6_slot;
      tail_stale <= s6_stale | (clear_valid & (s6_entry == clear_entry));
      tail_marker <= s6_marker;
      tail_code <= s6_code;
      tail_conn <= s6_conn;
      tail_blocks <= s6_blocks;
    end
  end

  logic carry_load;
  logic carry_shift;
  logic carry_clock;

  assign carry_load = act & s6_take & s6_carry;
  assign carry_shift = drain_push & drain_more;

  rxe_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_load | carry_shift),
    .test_enable (scan_en),
    .gated_clk   (carry_clock)
  );

  // The gate opens only to load while idle or to shift while draining, so copies of
  // the drain select choose between the two.
  always_ff @(posedge carry_clock) begin
    for (int lane = 0; lane < CARRY; lane++) begin
      if (!draining[11 + 4 * lane / CARRY]) begin
        carry[8*lane+:8] <= window[8*(32+lane)+:8];
      end else if (lane + 32 < CARRY) begin
        carry[8*lane+:8] <= carry[8*(lane+32)+:8];
      end else begin
        carry[8*lane+:8] <= 8'd0;
      end
    end
    if (!draining[15]) begin
      carry_count <= 6'(s6_total - 7'd32);
      for (int lane = 0; lane < 32; lane++) begin
        carry_strobe[lane] <= (7'(lane + 32) < s6_total);
      end
      carry_beat <= s6_beat_next;
      carry_flush <= s6_flush;
    end else begin
      carry_count <= carry_count - 6'd32;
      for (int lane = 0; lane < 32; lane++) begin
        carry_strobe[lane] <= (6'(lane + 32) < carry_count);
      end
      carry_beat <= carry_beat + 43'd1;
    end
  end

  // park registers, one unfinished destination beat per entry
  logic [1:0] park_clock;

  for (genvar entry = 0; entry < 2; entry++) begin : g_park
    logic from_stage;
    logic from_carry;
    logic from_fill;

    assign from_stage = act & s6_take & ~s6_carry & ~s6_flush & (s6_entry == 1'(entry));
    assign from_carry = drain_end & ~carry_flush & (tail_entry == 1'(entry));
    assign from_fill = fill_valid & (fill_entry == 1'(entry));

    rxe_clock_gate u_park_gate (
      .clk         (clk),
      .enable      (from_stage | from_carry | from_fill),
      .test_enable (scan_en),
      .gated_clk   (park_clock[entry])
    );

    logic [255:0] park_q;

    always_ff @(posedge park_clock[entry]) begin
      if (from_fill) begin
        park_q <= fill_park;
      end else if (from_carry) begin
        park_q <= 256'(carry >> 256);
      end else if (s6_full) begin
        park_q <= window[511:256];
      end else begin
        park_q <= window[255:0];
      end
    end

    assign park[entry] = park_q;
    assign row_park[entry] = park_q;
  end

  assign stage_valid = {tail_state != TAIL_IDLE, s6_valid};
  assign stage_entry = {tail_entry, s6_entry};

endmodule
