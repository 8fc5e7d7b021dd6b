module rxe_slice_status #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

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

  // completions of the write master go first
  assign room = (count < (BITS+1)'(DEPTH));
  assign completion_take = room & completion_valid;
  assign reject_take = room & ~completion_valid & reject_valid;
  assign push = completion_take | reject_take;
  assign word = completion_valid ? completion_word : reject_word;
  assign pop = (count != '0) & (~sts_valid | sts_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sts_data <= queue[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      sts_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        sts_valid <= 1'b1;
      end else if (sts_ready) begin
        sts_valid <= 1'b0;
      end
      count <= count + {{BITS{1'b0}}, push} - {{BITS{1'b0}}, pop};
    end
  end

endmodule
