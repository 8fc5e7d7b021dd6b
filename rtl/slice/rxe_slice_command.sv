module rxe_slice_command (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         open,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  output logic         load_valid,
  output logic         load_lone,
  output logic [7:0]   load_slot,
  output logic [47:0]  load_address,
  output logic [31:0]  load_reference,
  output logic [15:0]  load_application,
  output logic [15:0]  load_blocks,
  output logic         load_block_size,
  output logic [2:0]   load_enables,
  output logic [9:0]   load_conn,
  input  logic         load_take
);

  logic         beat_valid;
  logic [125:0] beat;
  logic         beat_is_b;
  logic         beat_done;
  logic         beat_valid_next;
  logic         pending_valid;
  logic [123:0] pending;
  logic         pair_ok;
  logic         load_free;

  assign beat_is_b = beat[125];
  assign pair_ok = pending_valid & (pending[7:0] == beat[7:0]);
  assign load_free = ~load_valid | load_take;

  // a beat A always lands, and every beat B becomes a command operation
  assign beat_done = beat_valid & (~beat_is_b | load_free);
  assign beat_valid_next = (cmd_valid & cmd_ready) | (beat_valid & ~beat_done);

  logic beat_clock;

  rxe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (cmd_valid & cmd_ready),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= cmd_data[125:0];
  end

  always_ff @(posedge clk) begin
    if (beat_done & ~beat_is_b) begin
      pending <= beat[123:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_done & beat_is_b) begin
      load_lone <= ~pair_ok;
      load_slot <= beat[7:0];
      load_address <= pending[55:8];
      load_reference <= pending[87:56];
      load_application <= pending[103:88];
      load_blocks <= pending[119:104];
      load_block_size <= pending[120];
      load_enables <= pending[123:121];
      load_conn <= beat[17:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      pending_valid <= 1'b0;
      load_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      if (beat_done) begin
        pending_valid <= ~beat_is_b;
      end
      if (beat_done & beat_is_b) begin
        load_valid <= 1'b1;
      end else if (load_take) begin
        load_valid <= 1'b0;
      end
      cmd_ready <= open & ~beat_valid_next;
    end
  end

endmodule
