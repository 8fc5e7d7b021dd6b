module rxe_slice_input (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            open,
  input  logic                            in_valid,
  output logic                            in_ready,
  input  logic [1:0]                      in_kind,
  input  logic [8*rxe_pkg::SLICE_BYTES-1:0] in_data,
  input  logic [5:0]                      in_bytes,
  input  logic [7:0]                      in_slot,
  input  logic [9:0]                      in_conn,
  input  logic [1:0]                      in_verdict,
  output logic                            beat_valid,
  output logic [1:0]                      beat_kind,
  output logic [8*rxe_pkg::SLICE_BYTES-1:0] beat_data,
  output logic [5:0]                      beat_bytes,
  output logic [7:0]                      beat_slot,
  output logic [9:0]                      beat_conn,
  output logic [1:0]                      beat_verdict,
  input  logic                            beat_take
);

  localparam int BITS = 8 * rxe_pkg::SLICE_BYTES;
  localparam int WIDTH = BITS + 28;

  logic             accept;
  logic [WIDTH-1:0] incoming;
  logic             pin_valid;
  logic             pin_clock;
  logic [WIDTH-1:0] main_word;
  logic [WIDTH-1:0] spare_word;
  logic             main_valid;
  logic             spare_valid;
  logic             main_load;
  logic             spare_load;
  logic             main_from_spare;
  logic             spare_valid_next;
  logic             main_clock;
  logic             spare_clock;

  // The pin register takes the port whenever in_ready is high, and in_ready is high only
  // while the spare is empty, so the beat that it held moves on in that same cycle.
  rxe_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (in_ready),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    incoming <= {in_kind, in_bytes, in_slot, in_conn, in_verdict, in_data};
  end

  assign accept = pin_valid & ~spare_valid;

  // main register refills from the spare first
  assign main_load = (~main_valid | beat_take) & (spare_valid | accept);
  assign main_from_spare = spare_valid;
  assign spare_load = accept & main_valid & ~beat_take;
  assign spare_valid_next = spare_load | (spare_valid & main_valid & ~beat_take);

  rxe_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  rxe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge main_clock) begin
    main_word <= main_from_spare ? spare_word : incoming;
  end

  always_ff @(posedge spare_clock) begin
    spare_word <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      pin_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (in_ready) begin
        pin_valid <= in_valid;
      end else if (accept) begin
        pin_valid <= 1'b0;
      end
      if (main_load) begin
        main_valid <= 1'b1;
      end else if (beat_take) begin
        main_valid <= 1'b0;
      end
      spare_valid <= spare_valid_next;
      in_ready <= open & ~spare_valid_next;
    end
  end

  assign beat_valid = main_valid;
  assign {beat_kind, beat_bytes, beat_slot, beat_conn, beat_verdict, beat_data} = main_word;

endmodule
