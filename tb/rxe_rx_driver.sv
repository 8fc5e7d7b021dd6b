module rxe_rx_driver #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic [511:0] data,
  output logic [6:0]   bytes,
  output logic [9:0]   conn,
  output logic         cfg,
  input  logic         other_fire,
  input  logic         command_fire,
  input  longint       other_count,
  output longint       accepted_count
);

  import rxe_model_pkg::*;

  // A beat with a hop delay follows the other port's handshake of the same edge, so a connection can
  // change port in the cycle right after its last beat there was accepted.
  function automatic bit gate_open(rx_beat_t beat);
    longint seen;
    longint at;
    if (beat.gate_command >= 0) begin
      if (!commands[beat.gate_command].accepted) begin
        return 0;
      end
      if (longint'(cycle) < commands[beat.gate_command].accept_cycle + COMMAND_LEAD) begin
        return 0;
      end
    end
    if (beat.gate_port >= 0 && beat.hop_delay >= 0) begin
      seen = other_count + longint'(other_fire);
      if (seen < beat.gate_count) begin
        return 0;
      end
      if (other_fire && seen == beat.gate_count) begin
        at = longint'(cycle);
      end else begin
        at = rx_accept_ring[beat.gate_port][(beat.gate_count - 1) % 64];
      end
      return longint'(cycle) >= at + longint'(beat.hop_delay);
    end
    if (beat.gate_port >= 0 && rx_accepted[beat.gate_port] < beat.gate_count) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic int gap_index(longint gap);
    return gap > 7 ? 7 : int'(gap);
  endfunction

  initial begin
    valid = 1'b0;
    data = '0;
    bytes = '0;
    conn = '0;
    cfg = 1'b0;
    accepted_count = 0;
  end

  always @(posedge clk) begin
    bit busy;
    rx_beat_t beat;
    if (!rst_n) begin
      valid <= 1'b0;
      accepted_count <= rx_accepted[PORT];
    end else begin
      busy = valid;
      if (valid && ready) begin
        if (command_fire) begin
          model::take_command_beat();
        end
        beat = rx_queue[PORT][0];
        if (beat.gate_port >= 0 && beat.hop_delay >= 0) begin
          hop_gaps[gap_index(longint'(cycle) - rx_accept_ring[beat.gate_port][(beat.gate_count - 1) % 64])]++;
        end
        model::parse_beat(rx_queue[PORT].pop_front());
        rx_accept_ring[PORT][rx_accepted[PORT] % 64] = longint'(cycle);
        rx_accepted[PORT]++;
        busy = 0;
      end
      accepted_count <= rx_accepted[PORT];
      if (!busy) begin
        valid <= 1'b0;
        if (rx_queue[PORT].size() > 0 && !model::random_percent(STREAM_RX + PORT, rx_gap_percent[PORT])) begin
          beat = rx_queue[PORT][0];
          if (gate_open(beat)) begin
            valid <= 1'b1;
            data <= beat.data;
            bytes <= beat.bytes;
            conn <= beat.conn;
            cfg <= beat.cfg;
          end
        end
      end
    end
  end

endmodule
