module rxe_status_merge
  import rxe_pkg::*;
#(
  parameter int SOURCES = SLICE_COUNT + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [SOURCES-1:0]      source_valid,
  output logic [SOURCES-1:0]      source_ready,
  input  logic [SOURCES-1:0][63:0] source_data,
  output logic                    sts_valid,
  input  logic                    sts_ready,
  output logic [63:0]             sts_data
);

  localparam int INDEX_BITS = $clog2(SOURCES);

  // one held word per source, slices first and the configuration unit last
  logic [SOURCES-1:0]       held;
  logic [SOURCES-1:0][63:0] held_data;
  logic [SOURCES-1:0]       accept;
  logic [SOURCES-1:0]       grant;
  logic [SOURCES-1:0]       held_next;
  logic [INDEX_BITS-1:0]    last;
  logic [INDEX_BITS-1:0]    winner;
  logic                     found;
  logic                     out_free;

  assign accept = source_valid & source_ready;
  assign out_free = ~sts_valid | sts_ready;

  // round robin from the source after the last winner
  always_comb begin
    found = 1'b0;
    winner = last;
    for (int step = 1; step <= SOURCES; step++) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (!found && held[source] && (source == (int'(last) + step) % SOURCES)) begin
          found = 1'b1;
          winner = INDEX_BITS'(source);
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    for (int source = 0; source < SOURCES; source++) begin
      grant[source] = found & out_free & (int'(winner) == source);
    end
  end

  assign held_next = (held & ~grant) | accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      source_ready <= '0;
      last <= INDEX_BITS'(SOURCES - 1);
      sts_valid <= 1'b0;
    end else begin
      held <= held_next;
      source_ready <= ~held_next;
      if (grant != '0) begin
        last <= winner;
      end
      sts_valid <= (grant != '0) | (sts_valid & ~sts_ready);
    end
  end

  always_ff @(posedge clk) begin
    for (int source = 0; source < SOURCES; source++) begin
      if (accept[source]) begin
        held_data[source] <= source_data[source];
      end
    end
  end

  // slice number into bits 57:56, read responses keep 0 there
  logic [63:0] granted;

  always_comb begin
    granted = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        granted = granted | held_data[source];
        if (source < SLICE_COUNT) begin
          granted[57:56] = 2'(source);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      sts_data <= granted;
    end
  end

endmodule
