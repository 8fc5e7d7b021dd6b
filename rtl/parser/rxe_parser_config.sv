module rxe_parser_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        request0_push,
  input  logic [56:0] request0,
  output logic        request0_space,
  input  logic        request1_push,
  input  logic [56:0] request1,
  output logic        request1_space,
  input  logic [6:0]  events0,
  input  logic [6:0]  events1,
  output logic        cfg_valid,
  input  logic        cfg_ready,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic [7:0]  cfg_tag,
  output logic [6:0]  cfg_event0,
  output logic [6:0]  cfg_event1
);

  logic        pending_valid [2];
  logic [56:0] pending [2];
  logic        turn;
  logic        free;
  logic        pick;
  logic        move;

  assign request0_space = !pending_valid[0];
  assign request1_space = !pending_valid[1];

  // one request held per port keeps each port in order
  // a request loads only into empty output registers, so that cfg_ready, which
  // arrives late from the top, drives cfg_valid alone
  assign free = !cfg_valid;
  assign pick = pending_valid[1] && (!pending_valid[0] || turn);
  assign move = free && (pending_valid[0] || pending_valid[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid[0] <= 1'b0;
      pending_valid[1] <= 1'b0;
      turn <= 1'b0;
    end else begin
      if (move) begin
        turn <= !pick;
      end
      for (int p = 0; p < 2; p++) begin
        if (move && pick == 1'(p)) begin
          pending_valid[p] <= 1'b0;
        end else if (p == 0 ? request0_push : request1_push) begin
          pending_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_event0 <= '0;
      cfg_event1 <= '0;
    end else begin
      cfg_event0 <= events0;
      cfg_event1 <= events1;
      if (cfg_valid) begin
        cfg_valid <= !cfg_ready;
      end else begin
        cfg_valid <= move;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request0_push) begin
      pending[0] <= request0;
    end
    if (request1_push) begin
      pending[1] <= request1;
    end
    if (move) begin
      cfg_tag <= pending[pick][56:49];
      cfg_write <= pending[pick][48];
      cfg_addr <= pending[pick][47:32];
      cfg_wdata <= pending[pick][31:0];
    end
  end

endmodule
