module rxe_slice_status #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        completion_valid,
  input  logic [63:0] completion_word,
  output logic        completion_take,
  input  logic        reject_valid,
  input  logic [63:0] reject_word,
  output logic        reject_take,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [63:0] sts_data
);

  localparam int BITS = $clog2(DEPTH);

  logic [63:0]     queue [DEPTH];
  logic [BITS-1:0] write_pointer;
  logic [BITS-1:0] read_pointer;
  logic [BITS:0]   count;
  logic            room;
  logic            push;
  logic            pop;
  logic [63:0]     word;
  logic            free;
  logic            skid_valid;
  logic [1:0]      skid_select;
  logic [63:0]     skid;

  // completions of the write master go first, and room is kept in a register
  logic room_next;

  always_comb begin
    if (push & ~pop) begin
      room_next = (count < (BITS+1)'(DEPTH - 1));
    end else if (~push & pop) begin
      room_next = 1'b1;
    end else begin
      room_next = room;
    end
  end
  assign completion_take = room & completion_valid;
  assign reject_take = room & ~completion_valid & reject_valid;
  assign push = completion_take | reject_take;
  assign word = completion_valid ? completion_word : reject_word;
  assign pop = (count != '0) & ~skid_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= word;
    end
  end

  // sts_ready reaches only the gate enables of the pin register and its skid, and
  // copies of the skid valid steer the pin register
  logic pin_clock;
  logic skid_clock;

  assign free = ~sts_valid | sts_ready;

  rxe_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (free & (skid_valid | pop)),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  rxe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pop & ~free),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge pin_clock) begin
    sts_data[31:0] <= skid_select[0] ? skid[31:0] : queue[read_pointer][31:0];
    sts_data[63:32] <= skid_select[1] ? skid[63:32] : queue[read_pointer][63:32];
  end

  always_ff @(posedge skid_clock) begin
    skid <= queue[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b1;
      sts_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_select <= 2'b00;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (free) begin
        sts_valid <= skid_valid | pop;
      end
      if (pop & ~free) begin
        skid_valid <= 1'b1;
        skid_select <= 2'b11;
      end else if (free) begin
        skid_valid <= 1'b0;
        skid_select <= 2'b00;
      end
      count <= count + {{BITS{1'b0}}, push} - {{BITS{1'b0}}, pop};
      room <= room_next;
    end
  end

endmodule
