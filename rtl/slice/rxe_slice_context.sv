module rxe_slice_context (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  output logic                              open,
  input  logic                              advance,

  input  logic                              beat_valid,
  input  logic [1:0]                        beat_kind,
  input  logic [8*rxe_pkg::SLICE_BYTES-1:0] beat_data,
  input  logic [5:0]                        beat_bytes,
  input  logic [7:0]                        beat_slot,
  input  logic [9:0]                        beat_conn,
  input  logic [1:0]                        beat_verdict,
  output logic                              beat_take,

  input  logic                              load_valid,
  input  logic                              load_lone,
  input  logic [7:0]                        load_slot,
  input  logic [47:0]                       load_address,
  input  logic [31:0]                       load_reference,
  input  logic [15:0]                       load_application,
  input  logic [15:0]                       load_blocks,
  input  logic                              load_block_size,
  input  logic [2:0]                        load_enables,
  input  logic [9:0]                        load_conn,
  output logic                              load_take,

  output logic                              op_valid,
  output logic                              op_load,
  output logic [1:0]                        op_kind,
  output logic [8*rxe_pkg::SLICE_BYTES-1:0] op_data,
  output logic [5:0]                        op_bytes,
  output logic [7:0]                        op_slot,
  output logic [9:0]                        op_conn,
  output logic [1:0]                        op_verdict,
  output logic                              op_entry,
  output logic                              op_write_error,
  input  logic [255:0]                      write_error,
  input  logic [255:0]                      ending,
  output logic                              clear_valid,
  output logic [7:0]                        clear_slot,

  input  logic [6:0]                        stage_valid,
  input  logic [6:0]                        stage_entry,

  output logic                              fill_valid,
  output logic                              fill_entry,
  output logic [127:0]                      fill_command,
  output logic [63:0]                       fill_word,
  output logic [255:0]                      fill_park,
  input  logic [127:0]                      row_command [2],
  input  logic [63:0]                       row_word [2],
  input  logic [255:0]                      row_park [2]
);

  localparam int BITS = 8 * rxe_pkg::SLICE_BYTES;

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_WAIT,
    MISS_WRITE,
    MISS_READ,
    MISS_CAPTURE
  } miss_state_t;

  miss_state_t miss_state;
  logic        sweeping;
  logic [7:0]  tag [2];
  logic [1:0]  tag_valid;
  logic        recent;
  logic        victim;
  logic        victim_busy;
  logic        hit_0;
  logic        hit_1;
  logic        hit;
  logic        s1_valid;
  logic        s1_move;
  logic        s1_load;
  logic        fence_head;
  logic        take_command;
  logic        load_clear;
  logic        s1_clock;
  logic [BITS-1:0] load_fields;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [7:0]  sweep_address;
  logic [127:0] command_write;
  logic [63:0]  word_write;
  logic [255:0] park_write;

  // slot pipeline entry
  // A command operation enters together with its fence beat, which the gearbox placed behind
  // every beat accepted before the command, and the fence beat itself goes no further.
  assign hit_0 = tag_valid[0] & (tag[0] == op_slot);
  assign hit_1 = tag_valid[1] & (tag[1] == op_slot);
  assign hit = hit_0 | hit_1;
  assign s1_move = s1_valid & hit & advance & (miss_state == MISS_IDLE) & (~op_load | load_clear);
  assign s1_load = open & (~s1_valid | s1_move);
  assign fence_head = beat_valid & (beat_kind == rxe_pkg::KIND_FENCE);
  assign take_command = load_valid & fence_head;
  assign load_take = s1_load & take_command;
  assign beat_take = s1_load & beat_valid & (~fence_head | load_valid);

  // A command operation waits while its slot's last command has ended and not yet posted its
  // completion, so that no load ever meets a completion marker of its own slot. The wait is
  // decided a cycle ahead, from the ending bits and from the block stage, where a command ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_clear <= 1'b0;
    end else begin
      load_clear <= ~(load_take | beat_take) & ~ending[op_slot] & ~(stage_valid[0] & (stage_entry[0] == hit_1));
    end
  end

  assign op_valid = s1_move;
  assign op_entry = hit_1;

  // a load clears the slot's write error before the next operation looks it up
  assign op_write_error = write_error[op_slot];
  assign clear_valid = s1_move & op_load & (op_kind == rxe_pkg::KIND_PAYLOAD);
  assign clear_slot = op_slot;

  always_comb begin
    load_fields = '0;
    load_fields[115:0] = {load_enables, load_block_size, load_blocks, load_application,
                          load_reference, load_address};
  end

  rxe_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (load_take | beat_take),
    .test_enable (scan_en),
    .gated_clk   (s1_clock)
  );

  always_ff @(posedge s1_clock) begin
    if (take_command) begin
      op_load <= 1'b1;
      op_kind <= load_lone ? rxe_pkg::KIND_OFFSET : rxe_pkg::KIND_PAYLOAD;
      op_data <= load_fields;
      op_bytes <= 6'd0;
      op_slot <= load_slot;
      op_conn <= load_conn;
      op_verdict <= rxe_pkg::VERDICT_GOOD;
    end else begin
      op_load <= 1'b0;
      op_kind <= beat_kind;
      op_data <= beat_data;
      op_bytes <= beat_bytes;
      op_slot <= beat_slot;
      op_conn <= beat_conn;
      op_verdict <= beat_verdict;
    end
  end

  // a miss drains the victim, writes it back and reads the new slot
  assign victim_busy = |(stage_valid & ~(stage_entry ^ {7{victim}}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state <= MISS_IDLE;
      tag_valid <= 2'b00;
      recent <= 1'b0;
      victim <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      if (s1_load) begin
        s1_valid <= load_take | beat_take;
      end
      if (s1_move) begin
        recent <= hit_1;
      end
      case (miss_state)
        MISS_IDLE: begin
          if (s1_valid & ~hit) begin
            miss_state <= MISS_WAIT;
            victim <= ~tag_valid[0] ? 1'b0 : (~tag_valid[1] ? 1'b1 : ~recent);
          end
        end
        MISS_WAIT: begin
          if (!victim_busy) begin
            miss_state <= tag_valid[victim] ? MISS_WRITE : MISS_READ;
          end
        end
        MISS_WRITE: begin
          miss_state <= MISS_READ;
        end
        MISS_READ: begin
          miss_state <= MISS_CAPTURE;
        end
        default: begin
          miss_state <= MISS_IDLE;
          tag_valid[victim] <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (miss_state == MISS_CAPTURE) begin
      tag[victim] <= op_slot;
    end
  end

  // clear sweep after reset
  // The ports open a cycle before the last row is written, because their ready and
  // bready registers take one more cycle, and so the first transfer can follow the sweep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      open <= 1'b0;
    end else if (sweeping) begin
      if (sweep_address == 8'hFE) begin
        open <= 1'b1;
      end
      if (sweep_address == 8'hFF) begin
        sweeping <= 1'b0;
      end
    end
  end

  // state memories
  // Their enable, write and address come straight from registers, set a cycle ahead
  // from the sweep and the miss sequence, because the macro pins are far and heavy.
  // The sweep counts in its own copy of the address, which the macros do not load.
  logic to_write;
  logic to_read;

  assign to_write = (miss_state == MISS_WAIT) & ~victim_busy & tag_valid[victim];
  assign to_read = ((miss_state == MISS_WAIT) & ~victim_busy & ~tag_valid[victim]) | (miss_state == MISS_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= 8'd0;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      ram_enable <= (sweep_address != 8'hFF);
      ram_write <= (sweep_address != 8'hFF);
      ram_address <= sweep_address + 8'd1;
      sweep_address <= sweep_address + 8'd1;
    end else begin
      ram_enable <= to_write | to_read;
      ram_write <= to_write;
      if (to_write) begin
        ram_address <= tag[victim];
      end else if (to_read) begin
        ram_address <= op_slot;
      end
    end
  end
  assign command_write = sweeping ? 128'd0 : row_command[victim];
  assign word_write = sweeping ? 64'd0 : row_word[victim];
  assign park_write = sweeping ? 256'd0 : row_park[victim];

  rxe_sram_256x128 u_command_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (command_write),
    .read_data  (fill_command)
  );

  rxe_sram_256x64 u_word_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (word_write),
    .read_data  (fill_word)
  );

  rxe_sram_256x128 u_park_low_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (park_write[127:0]),
    .read_data  (fill_park[127:0])
  );

  rxe_sram_256x128 u_park_high_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (park_write[255:128]),
    .read_data  (fill_park[255:128])
  );

  assign fill_valid = (miss_state == MISS_CAPTURE);
  assign fill_entry = victim;

endmodule
