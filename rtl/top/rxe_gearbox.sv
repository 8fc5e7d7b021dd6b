module rxe_gearbox
  import rxe_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pd0_valid,
  input  logic [1:0]             pd0_kind,
  input  logic [511:0]           pd0_data,
  input  logic [6:0]             pd0_bytes,
  input  logic [1:0]             pd0_slice,
  input  logic [7:0]             pd0_slot,
  input  logic [9:0]             pd0_conn,
  input  logic [1:0]             pd0_verdict,

  input  logic                   pd1_valid,
  input  logic [1:0]             pd1_kind,
  input  logic [511:0]           pd1_data,
  input  logic [6:0]             pd1_bytes,
  input  logic [1:0]             pd1_slice,
  input  logic [7:0]             pd1_slot,
  input  logic [9:0]             pd1_conn,
  input  logic [1:0]             pd1_verdict,

  output logic                   credit,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [1:0]             out_kind,
  output logic [SLICE_BITS-1:0]  out_data,
  output logic [5:0]             out_bytes,
  output logic [7:0]             out_slot,
  output logic [9:0]             out_conn,
  output logic [1:0]             out_verdict
);

  localparam int DEPTH = GEARBOX_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int SIDE_BITS = 27;
  localparam int STAGE_BYTES = PORT_BYTES + SLICE_BYTES - 1;
  localparam int BLOCKS = (STAGE_BYTES + SLICE_BYTES - 1) / SLICE_BYTES;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int STAGE_BITS = 8 * STAGE_BYTES;
  localparam int CARRY_BITS = $clog2(SLICE_BYTES);
  localparam int LEFT_BITS = $clog2(BLOCKS * SLICE_BYTES + 1);
  localparam logic [LEFT_BITS-1:0] FULL = LEFT_BITS'(SLICE_BYTES);

  // input steering, second stage
  logic         entry_valid;
  logic [1:0]   entry_kind;
  logic [511:0] entry_data;
  logic [6:0]   entry_bytes;
  logic [7:0]   entry_slot;
  logic [9:0]   entry_conn;
  logic [1:0]   entry_verdict;
  logic         take0;
  logic         take1;

  assign take0 = pd0_valid & (pd0_slice == SLICE);
  assign take1 = pd1_valid & (pd1_slice == SLICE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= take0 | take1;
    end
  end

  always_ff @(posedge clk) begin
    if (take0 | take1) begin
      entry_kind <= take1 ? pd1_kind : pd0_kind;
      entry_data <= take1 ? pd1_data : pd0_data;
      entry_bytes <= take1 ? pd1_bytes : pd0_bytes;
      entry_slot <= take1 ? pd1_slot : pd0_slot;
      entry_conn <= take1 ? pd1_conn : pd0_conn;
      entry_verdict <= take1 ? pd1_verdict : pd0_verdict;
    end
  end

  // buffer control
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    read_pending;
  logic [1:0]              head_valid;
  logic                    next_valid;
  logic                    next_take;
  logic                    head_room;
  logic                    buffer_empty;
  logic                    bypass;
  logic                    write;
  logic                    read;

  // a read needs a free head entry when its data arrives, even if nothing leaves then
  assign buffer_empty = (count == '0);
  assign next_valid = head_valid[0];
  assign head_room = next_take ? ~(head_valid[1] & read_pending) : ~head_valid[0] | ~(head_valid[1] | read_pending);
  assign bypass = entry_valid & buffer_empty & ~read_pending & (~head_valid[1] | next_take);
  assign write = entry_valid & ~bypass;
  assign read = ~write & ~buffer_empty & head_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      credit <= 1'b0;
    end else begin
      count <= count + {{POINTER_BITS{1'b0}}, write} - {{POINTER_BITS{1'b0}}, read};
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_pending <= read;
      credit <= read | bypass;
    end
  end

  // entry store, data in the SRAMs and the rest in registers
  logic [511:0]          store_write_data;
  logic [511:0]          store_read_data;
  logic [SIDE_BITS-1:0]  side_store [DEPTH];
  logic [SIDE_BITS-1:0]  read_side;

  // a verdict beat carries no data, so its verdict travels in data bits 1:0
  assign store_write_data = {entry_data[511:2],
                             (entry_kind == KIND_VERDICT) ? entry_verdict : entry_data[1:0]};

  rxe_sram_64x256 u_store_low (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (write ? write_pointer : read_pointer),
    .write_data (store_write_data[255:0]),
    .read_data  (store_read_data[255:0])
  );

  rxe_sram_64x256 u_store_high (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (write ? write_pointer : read_pointer),
    .write_data (store_write_data[511:256]),
    .read_data  (store_read_data[511:256])
  );

  always_ff @(posedge clk) begin
    if (write) begin
      side_store[write_pointer] <= {entry_kind, entry_bytes, entry_slot, entry_conn};
    end
    if (read) begin
      read_side <= side_store[read_pointer];
    end
  end

  // two head entries, filled from the SRAMs or bypassed
  localparam int HEAD_BITS = 512 + SIDE_BITS + 2;

  logic [1:0][HEAD_BITS-1:0] head;
  logic [HEAD_BITS-1:0]      arrival;
  logic [1:0]                read_kind;
  logic [1:0]                read_verdict;
  logic                      arrive;
  logic [1:0]                kept_valid;
  logic [HEAD_BITS-1:0]      kept;
  logic [1:0]                next_kind;
  logic [511:0]              next_data;
  logic [6:0]                next_bytes;
  logic [7:0]                next_slot;
  logic [9:0]                next_conn;
  logic [1:0]                next_verdict;

  assign read_kind = read_side[SIDE_BITS-1 -: 2];
  assign read_verdict = (read_kind == KIND_VERDICT) ? store_read_data[1:0] : 2'b00;
  assign arrive = read_pending | bypass;
  assign arrival = read_pending ? {read_side, read_verdict, store_read_data}
                                : {entry_kind, entry_bytes, entry_slot, entry_conn, entry_verdict, entry_data};
  assign kept_valid = next_take ? {1'b0, head_valid[1]} : head_valid;
  assign kept = next_take ? head[1] : head[0];
  assign {next_kind, next_bytes, next_slot, next_conn, next_verdict, next_data} = head[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 2'b00;
    end else begin
      head_valid[0] <= kept_valid[0] | arrive;
      head_valid[1] <= kept_valid[1] | (kept_valid[0] & arrive);
    end
  end

  always_ff @(posedge clk) begin
    if (kept_valid[0]) begin
      head[0] <= kept;
    end else if (arrive) begin
      head[0] <= arrival;
    end
    if (kept_valid[0] & arrive) begin
      head[1] <= arrival;
    end
  end

  // packing state
  logic                  stage_valid;
  logic [1:0]            stage_kind;
  logic [STAGE_BITS-1:0] stage_data;
  logic [LEFT_BITS-1:0]  stage_left;
  logic [BLOCK_BITS-1:0] stage_block;
  logic [7:0]            stage_slot;
  logic [9:0]            stage_conn;
  logic [1:0]            stage_verdict;
  logic [CARRY_BITS-1:0] carry_count;
  logic [SLICE_BITS-1:0] carry_data;
  logic [7:0]            carry_slot;
  logic [9:0]            carry_conn;

  logic                  out_free;
  logic                  carry_busy;
  logic                  next_continue;
  logic                  flush;
  logic                  stage_payload;
  logic                  stage_full;
  logic                  emit_block;
  logic                  emit_single;
  logic                  move_tail;
  logic                  out_load;
  logic                  stage_done;
  logic [SLICE_BITS-1:0] stage_out;

  assign out_free = ~out_valid | out_ready;
  assign carry_busy = (carry_count != '0);
  assign next_continue = next_valid & (next_kind == KIND_PAYLOAD) & carry_busy
                       & (next_slot == carry_slot) & (next_conn == carry_conn);
  assign flush = carry_busy & (stage_valid | (next_valid & ~next_continue));
  assign stage_payload = (stage_kind == KIND_PAYLOAD);
  assign stage_full = (stage_left >= FULL);
  assign emit_block = stage_valid & ~carry_busy & stage_payload & stage_full;
  assign emit_single = stage_valid & ~carry_busy & ~stage_payload;
  assign move_tail = stage_valid & ~carry_busy & stage_payload & ~stage_full;
  assign out_load = out_free & (flush | emit_block | emit_single);
  assign stage_done = (out_free & emit_block & (stage_left == FULL))
                    | (out_free & emit_single)
                    | move_tail;

  // a tail moves to the carry one cycle before the next entry may join it
  assign next_take = next_valid & (~stage_valid | (stage_done & ~move_tail));
  always_comb begin
    logic [8*BLOCKS*SLICE_BYTES-1:0] padded;
    padded = (8*BLOCKS*SLICE_BYTES)'(stage_data);
    stage_out = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      if (int'(stage_block) == block) begin
        stage_out = padded[block*SLICE_BITS +: SLICE_BITS];
      end
    end
  end

  // shift the head behind the carried bytes of its run
  logic [CARRY_BITS-1:0] shift;
  logic [STAGE_BITS-1:0] shifted;
  logic [STAGE_BITS-1:0] joined;

  assign shift = next_continue ? carry_count : '0;
  assign shifted = STAGE_BITS'(next_data) << {shift, 3'b000};

  always_comb begin
    joined = shifted;
    for (int i = 0; i < SLICE_BYTES; i++) begin
      if (i < int'(shift)) begin
        joined[8*i +: 8] = carry_data[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      carry_count <= '0;
    end else begin
      stage_valid <= next_take | (stage_valid & ~stage_done);
      if (move_tail) begin
        carry_count <= stage_left[CARRY_BITS-1:0];
      end else if ((out_free & flush) | (next_take & next_continue)) begin
        carry_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      stage_kind <= next_kind;
      stage_data <= joined;
      stage_left <= LEFT_BITS'(shift) + LEFT_BITS'(next_bytes);
      stage_block <= '0;
      stage_slot <= next_slot;
      stage_conn <= next_conn;
      stage_verdict <= next_verdict;
    end else if (out_load & emit_block) begin
      stage_left <= stage_left - FULL;
      stage_block <= stage_block + 1'b1;
    end
    if (move_tail) begin
      carry_data <= stage_out;
      carry_slot <= stage_slot;
      carry_conn <= stage_conn;
    end
  end

  // output register at the slice port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (flush) begin
        out_kind <= KIND_PAYLOAD;
        out_data <= carry_data;
        out_bytes <= 6'(carry_count);
        out_slot <= carry_slot;
        out_conn <= carry_conn;
        out_verdict <= VERDICT_GOOD;
      end else begin
        out_kind <= stage_kind;
        out_data <= stage_out;
        out_bytes <= stage_payload ? 6'(SLICE_BYTES) : 6'd0;
        out_slot <= stage_slot;
        out_conn <= stage_conn;
        out_verdict <= (stage_kind == KIND_VERDICT) ? stage_verdict : VERDICT_GOOD;
      end
    end
  end

endmodule
