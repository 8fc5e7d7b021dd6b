module rxe_gearbox
  import rxe_pkg::*;
#(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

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

  input  logic                   fence,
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
  localparam int SIDE_BITS = 25;
  localparam int HEAD_BITS = 2 + 7 + 8 + 10 + 512;
  localparam int STAGE_BYTES = PORT_BYTES + SLICE_BYTES - 1;
  localparam int BLOCK_BITS = $clog2(STAGE_BYTES / SLICE_BYTES + 1);
  localparam int STAGE_BITS = 8 * STAGE_BYTES;
  localparam int TAIL_BITS = $clog2(SLICE_BYTES);
  localparam int LOAD_BITS = $clog2(STAGE_BYTES + 1);

  // input steering, second stage
  logic         entry_valid;
  logic [1:0]   entry_kind;
  logic [511:0] entry_data;
  logic [6:0]   entry_bytes;
  logic [7:0]   entry_slot;
  logic [9:0]   entry_conn;
  logic [1:0]   entry_verdict;
  logic [6:0]   entry_code;
  logic [24:0]  entry_side;
  logic         take0;
  logic         take1;
  logic [1:0]   take_kind;
  logic [6:0]   take_bytes;
  logic         entry_clock;

  assign take0 = pd0_valid & (pd0_slice == SLICE);
  assign take1 = pd1_valid & (pd1_slice == SLICE);
  assign take_kind = take1 ? pd1_kind : pd0_kind;
  assign take_bytes = take1 ? pd1_bytes : pd0_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= take0 | take1;
    end
  end

  rxe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (take0 | take1),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  // Kind and byte count share a 7-bit code from the entry register on. A payload entry keeps its
  // byte count, and any other entry sets bit 6 above its kind, which a count of 64 cannot match.
  always_ff @(posedge entry_clock) begin
    entry_code <= (take_kind == KIND_PAYLOAD) ? take_bytes : {5'b10000, take_kind};
    entry_data <= take1 ? pd1_data : pd0_data;
    entry_slot <= take1 ? pd1_slot : pd0_slot;
    entry_conn <= take1 ? pd1_conn : pd0_conn;
    entry_verdict <= take1 ? pd1_verdict : pd0_verdict;
  end

  // The side store rows take their data from a copy of the entry fields, which keeps the wide
  // load of the row inputs off the compare and arrival paths.
  always_ff @(posedge entry_clock) begin
    entry_side <= {(take_kind == KIND_PAYLOAD) ? take_bytes : {5'b10000, take_kind},
                   take1 ? pd1_slot : pd0_slot,
                   take1 ? pd1_conn : pd0_conn};
  end

  // buffer control
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_following;
  logic                    buffer_empty;
  logic                    read_pending;
  logic                    read_arrival;
  logic [1:0]              head_valid;
  logic                    next_valid;
  logic                    next_take;
  logic                    take_held;
  logic                    take_free;
  logic                    out_free;
  logic                    head_room;
  logic                    room_taken;
  logic                    room_kept;
  logic                    bypass;
  logic                    write;
  logic                    read;

  // A read needs a free head entry when its data arrives, counting the entry that leaves in the
  // cycle of the read. A bypass counts on no entry leaving, to keep the packing stage off the
  // write paths.
  assign next_valid = head_valid[0];
  assign room_taken = ~(head_valid[1] & read_pending);
  assign room_kept = ~head_valid[0] | ~(head_valid[1] | read_pending);
  assign head_room = out_free ? (take_free ? room_taken : room_kept) : (take_held ? room_taken : room_kept);
  assign bypass = entry_valid & buffer_empty & ~read_pending & ~head_valid[1];
  assign write = entry_valid & ~bypass;
  assign read = ~entry_valid & ~buffer_empty & head_room;
  assign read_following = read_pointer + 1'b1;

  // The buffer can hold all 64 rows, so equal pointers alone do not mean empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_empty <= 1'b1;
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      read_arrival <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (write) begin
        buffer_empty <= 1'b0;
      end else if (read) begin
        buffer_empty <= (read_following == write_pointer);
      end
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_following;
      end
      read_pending <= read;
      read_arrival <= read;
      credit <= read | bypass;
    end
  end

  // entry store, data in the SRAMs and the rest in registers
  logic [511:0]          store_write_data;
  logic [511:0]          store_read_data;
  logic [SIDE_BITS-1:0]  side_store [DEPTH];
  logic [SIDE_BITS-1:0]  read_side;
  logic [1:0]            read_kind;
  logic [6:0]            read_bytes;
  logic [7:0]            read_slot;
  logic [9:0]            read_conn;

  // a verdict beat carries no data, so its verdict travels in data bits 1:0
  assign store_write_data = {entry_data[511:2],
                             (entry_kind == KIND_VERDICT) ? entry_verdict : entry_data[1:0]};

  rxe_sram_64x256 u_store_low (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (entry_valid ? write_pointer : read_pointer),
    .write_data (store_write_data[255:0]),
    .read_data  (store_read_data[255:0])
  );

  rxe_sram_64x256 u_store_high (
    .clk        (clk),
    .enable     (write | read),
    .write      (write),
    .address    (entry_valid ? write_pointer : read_pointer),
    .write_data (store_write_data[511:256]),
    .read_data  (store_read_data[511:256])
  );

  assign entry_kind = entry_code[6] ? entry_code[1:0] : KIND_PAYLOAD;
  assign entry_bytes = (entry_kind == KIND_PAYLOAD) ? entry_code : 7'd0;
  assign read_kind = read_side[24] ? read_side[19:18] : KIND_PAYLOAD;
  assign read_bytes = (read_kind == KIND_PAYLOAD) ? read_side[24:18] : 7'd0;
  assign {read_slot, read_conn} = read_side[17:0];

  // One clock gate for each row. A bypassed entry also writes the row at write_pointer, which is
  // free whenever an entry arrives because of the credits, to keep the bypass off the gate enables.
  for (genvar row = 0; row < DEPTH; row++) begin : g_side
    logic                 row_clock;
    logic [SIDE_BITS-1:0] row_held;

    rxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid & (write_pointer == POINTER_BITS'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_held <= entry_side;
    end

    assign side_store[row] = row_held;
  end

  always_ff @(posedge clk) begin
    read_side <= side_store[read_pointer];
  end

  // two head entries, filled from the SRAMs or bypassed
  logic [1:0][HEAD_BITS-1:0] head;
  logic [HEAD_BITS-1:0]      arrival;
  logic                      arrive;
  logic [1:0]                kept_valid;
  logic [HEAD_BITS-1:0]      kept;
  logic [1:0]                next_kind;
  logic [511:0]              next_data;
  logic [6:0]                next_bytes;
  logic [7:0]                next_slot;
  logic [9:0]                next_conn;

  // The wide arrival select is driven by read_arrival, a copy of read_pending, to keep its load
  // off the buffer control.
  assign arrive = read_pending | bypass;
  assign arrival = read_arrival ? {read_kind, read_bytes, read_slot, read_conn, store_read_data}
                                : {entry_kind, entry_bytes, entry_slot, entry_conn, store_write_data};
  assign kept_valid = next_take ? {1'b0, head_valid[1]} : head_valid;
  assign kept = next_take ? head[1] : head[0];
  assign {next_kind, next_bytes, next_slot, next_conn, next_data} = head[0];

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

  // run match of the first head entry
  logic       head_joins;
  logic [1:0] arrival_kind;
  logic [7:0] arrival_slot;
  logic [9:0] arrival_conn;
  logic [7:0] second_slot;
  logic [9:0] second_conn;
  logic [1:0] second_kind;
  logic       arrival_joins_head;
  logic       arrival_joins_stage;
  logic       second_joins_head;

  // fence tickets
  // A ticket is the number of entries that had reached the second steering register when the
  // fence came, and the fence is due once the packing stage has taken that many.
  localparam int TICKETS = 8;
  localparam int TICKET_BITS = $clog2(TICKETS);
  localparam int COUNT_BITS = POINTER_BITS + 1;

  logic [COUNT_BITS-1:0]  entered;
  logic [COUNT_BITS-1:0]  taken;
  logic [COUNT_BITS-1:0]  ticket [TICKETS];
  logic [TICKET_BITS-1:0] ticket_write;
  logic [TICKET_BITS-1:0] ticket_read;
  logic [TICKET_BITS:0]   ticket_count;
  logic [COUNT_BITS-1:0]  ticket_head;
  logic                   fence_due;
  logic                   fence_ready;
  logic                   fence_load;

  // packing stage, which keeps the unsent tail of a run
  logic                  stage_valid;
  logic [1:0]            stage_kind;
  logic [STAGE_BITS-1:0] stage_data;
  logic [BLOCK_BITS-1:0] blocks_left;
  logic [TAIL_BITS-1:0]  tail_count;
  logic [7:0]            stage_slot;
  logic [9:0]            stage_conn;

  logic                  stage_payload;
  logic                  stage_run;
  logic                  stage_full;
  logic                  stage_last;
  logic                  emit_block;
  logic                  emit_single;
  logic                  hold_tail;
  logic                  next_joins;
  logic                  flush;
  logic                  out_load;
  logic                  stage_clear;
  logic                  join_select;
  logic [TAIL_BITS-1:0]  shift;
  logic [LOAD_BITS-1:0]  load_bytes;
  logic [SLICE_BITS-1:0] stage_out;
  logic [SLICE_BITS-1:0] tail_data;

  assign out_free = ~out_valid | out_ready;
  assign stage_payload = (stage_kind == KIND_PAYLOAD);
  assign stage_full = (blocks_left != '0);
  assign stage_last = (blocks_left == BLOCK_BITS'(1));
  assign emit_block = stage_run & stage_full;
  assign emit_single = stage_valid & ~stage_run;
  assign hold_tail = stage_run & ~stage_full;
  assign next_joins = next_valid & head_joins;
  assign flush = hold_tail & ((next_valid & ~next_joins) | fence_due);
  assign out_load = out_free & (emit_block | emit_single | flush | fence_ready);
  assign stage_clear = ~stage_valid
                     | (out_free & (emit_single | flush | (emit_block & stage_last & (tail_count == '0))));

  // The next entry of a run joins the tail that is left after this cycle. The take is formed for
  // both states of the output register and chosen by out_free last, because out_ready comes late.
  assign take_held = next_valid & ~fence_due & (~stage_valid | (next_joins & hold_tail));
  assign take_free = next_valid & ~fence_due & (~stage_valid | emit_single | flush | (next_joins & hold_tail)
                                               | (emit_block & stage_last & ((tail_count == '0) | next_joins)));
  assign next_take = out_free ? take_free : take_held;
  assign load_bytes = LOAD_BITS'(shift) + LOAD_BITS'(next_bytes);

  // The shift leaves out the output handshake, which matters only to the load enable, to keep
  // out_ready off the shifter.
  assign join_select = next_joins & stage_run & (~stage_full | stage_last);
  assign shift = join_select ? tail_count : '0;

  // the stage shifts down by one block as each block leaves, so the output is always block 0
  assign stage_out = stage_data[SLICE_BITS-1:0];
  assign tail_data = stage_full ? stage_data[2*SLICE_BITS-1:SLICE_BITS] : stage_out;

  // shift the next entry behind the tail
  logic [STAGE_BITS-1:0] shifted;
  logic [STAGE_BITS-1:0] joined;

  assign shifted = STAGE_BITS'(next_data) << {shift, 3'b000};

  always_comb begin
    joined = shifted;
    for (int i = 0; i < SLICE_BYTES; i++) begin
      if (i < int'(shift)) begin
        joined[8*i +: 8] = tail_data[8*i +: 8];
      end
    end
  end

  // stage_run marks a valid payload stage, registered to keep the kind compare off the shift. The
  // counts have a reset because the take and read decisions depend on them, so that no unknown
  // reaches the SRAM controls in a netlist run from power-up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_run <= 1'b0;
      blocks_left <= '0;
      tail_count <= '0;
    end else begin
      stage_valid <= next_take | ~stage_clear;
      stage_run <= next_take ? (next_kind == KIND_PAYLOAD) : stage_run & ~stage_clear;
      if (next_take) begin
        blocks_left <= BLOCK_BITS'(load_bytes / LOAD_BITS'(SLICE_BYTES));
        tail_count <= TAIL_BITS'(load_bytes % LOAD_BITS'(SLICE_BYTES));
      end else if (out_load & emit_block) begin
        blocks_left <= blocks_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      stage_kind <= next_kind;
      stage_data <= joined;
      stage_slot <= next_slot;
      stage_conn <= next_conn;
    end else if (out_load & emit_block) begin
      stage_data <= STAGE_BITS'(stage_data >> SLICE_BITS);
    end
  end

  // The match of the first head entry with the packing stage is registered, formed from the
  // entries that will hold both places, because a live compare is too slow for the wide load
  // selects that it drives.
  assign arrival_kind = read_pending ? read_kind : entry_kind;
  assign arrival_slot = read_pending ? read_slot : entry_slot;
  assign arrival_conn = read_pending ? read_conn : entry_conn;
  assign second_kind = head[1][HEAD_BITS-1 -: 2];
  assign second_slot = head[1][529:522];
  assign second_conn = head[1][521:512];
  assign arrival_joins_head = (arrival_kind == KIND_PAYLOAD) & (arrival_slot == next_slot) & (arrival_conn == next_conn);
  assign arrival_joins_stage = (arrival_kind == KIND_PAYLOAD) & (arrival_slot == stage_slot) & (arrival_conn == stage_conn);
  assign second_joins_head = (second_kind == KIND_PAYLOAD) & (second_slot == next_slot) & (second_conn == next_conn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_joins <= 1'b0;
    end else if (next_take) begin
      head_joins <= head_valid[1] ? second_joins_head : arrive & arrival_joins_head;
    end else if (~head_valid[0]) begin
      head_joins <= arrive & stage_valid & arrival_joins_stage;
    end
  end

  // A due fence holds back the entries behind it, flushes the tail and leaves as a beat of its own
  // once the packing stage is empty.
  assign fence_due = (ticket_count != '0) & (ticket_head == taken);
  assign fence_ready = fence_due & ~stage_valid;
  assign fence_load = out_free & fence_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered <= '0;
      taken <= '0;
      ticket_write <= '0;
      ticket_read <= '0;
      ticket_count <= '0;
    end else begin
      entered <= entered + COUNT_BITS'(entry_valid);
      taken <= taken + COUNT_BITS'(next_take);
      if (fence) begin
        ticket_write <= ticket_write + 1'b1;
      end
      if (fence_load) begin
        ticket_read <= ticket_read + 1'b1;
      end
      if (fence & ~fence_load) begin
        ticket_count <= ticket_count + 1'b1;
      end else if (~fence & fence_load) begin
        ticket_count <= ticket_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fence) begin
      ticket[ticket_write] <= entered + COUNT_BITS'(entry_valid);
    end
  end

  // The oldest ticket is kept in a register of its own to take the queue's read select off the
  // path from fence_due through next_take to the packing stage.
  always_ff @(posedge clk) begin
    if (ticket_count == '0 || (fence_load && ticket_count == 1)) begin
      ticket_head <= entered + COUNT_BITS'(entry_valid);
    end else if (fence_load) begin
      ticket_head <= ticket[ticket_read + 1'b1];
    end
  end

  // output register at the slice port
  logic out_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~out_ready);
    end
  end

  // the beat fields load whenever the register is free, since out_valid tells whether they count
  rxe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_kind <= fence_ready ? KIND_FENCE : stage_kind;
    out_data <= stage_out;
    out_slot <= stage_slot;
    out_conn <= stage_conn;
    out_verdict <= (stage_kind == KIND_VERDICT) ? stage_out[1:0] : VERDICT_GOOD;
    if (flush) begin
      out_bytes <= 6'(tail_count);
    end else begin
      out_bytes <= (stage_payload & ~fence_ready) ? 6'(SLICE_BYTES) : 6'd0;
    end
  end

endmodule
