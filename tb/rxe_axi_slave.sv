module rxe_axi_slave #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  logic         awvalid,
  output logic         awready,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  import rxe_model_pkg::*;

  typedef struct {
    longint unsigned address;
    int              length;
    int              received;
    bit              error;
    int              command;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    longint     due;
    logic [1:0] response;
    int         command;
  } response_t;

  burst_t      bursts[$];
  write_beat_t early_beats[$];
  response_t   responses[$];
  longint      last_due;

  logic        aw_held;
  logic [60:0] aw_held_payload;
  logic        w_held;
  logic [288:0] w_held_payload;

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = 2'b00;
    aw_held = 1'b0;
    w_held = 1'b0;
    aw_held_payload = '0;
    w_held_payload = '0;
    last_due = 0;
  end

  function automatic void take_beat(write_beat_t beat);
    longint unsigned base;
    int first;
    response_t response;
    base = (bursts[0].address & ~longint'(31)) + longint'(bursts[0].received) * 32;
    if (bursts[0].received == 0) begin
      first = int'(bursts[0].address & 31);
      for (int j = 0; j < first; j++) begin
        if (beat.strobe[j]) begin
          model::fail($sformatf("axi%0d first beat strobes byte %0d below awaddr %012x", PORT, j, bursts[0].address));
        end
      end
    end
    if (beat.last != (bursts[0].received == bursts[0].length)) begin
      model::fail($sformatf("axi%0d wlast %0d on beat %0d of a %0d-beat burst at %012x", PORT, beat.last,
                     bursts[0].received, bursts[0].length + 1, bursts[0].address));
    end
    model::host_write(PORT, base, beat.data, beat.strobe);
    w_bytes_total += longint'($countones(beat.strobe));
    bursts[0].received++;
    if (bursts[0].received > bursts[0].length) begin
      response.due = longint'(cycle) + longint'(model::random_range(STREAM_AXI + PORT, 1 + b_delay_min[PORT], b_delay_max[PORT] + 1));
      if (response.due < last_due) begin
        response.due = last_due;
      end
      last_due = response.due;
      response.response = bursts[0].error ? 2'b10 : 2'b00;
      response.command = bursts[0].command;
      responses.push_back(response);
      void'(bursts.pop_front());
    end
  endfunction

  always @(posedge clk) begin
    burst_t burst;
    write_beat_t beat;
    longint page;
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bursts.delete();
      early_beats.delete();
      responses.delete();
      last_due = 0;
    end else begin
      // handshakes held stable
      if (judge && aw_held && (!awvalid || {awaddr, awlen, awsize, awburst} != aw_held_payload)) begin
        model::fail($sformatf("axi%0d awvalid or its payload changed before awready", PORT));
      end
      if (judge && w_held && (!wvalid || {wdata, wstrb, wlast} != w_held_payload)) begin
        model::fail($sformatf("axi%0d wvalid or its payload changed before wready", PORT));
      end
      if (judge && !bready) begin
        model::fail($sformatf("axi%0d bready low after the clear sweep", PORT));
      end
      aw_held <= awvalid && !awready;
      aw_held_payload <= {awaddr, awlen, awsize, awburst};
      w_held <= wvalid && !wready;
      w_held_payload <= {wdata, wstrb, wlast};

      // write address
      if (awvalid && awready) begin
        if (awsize != 3'd5 || awburst != 2'd1 || awlen > 8'd15) begin
          model::fail($sformatf("axi%0d AW at %012x with size %0d burst %0d len %0d", PORT, awaddr, awsize,
                         awburst, awlen));
        end
        if ((awaddr & 48'hFFF) + (48'(awlen) + 1) * 32 - (awaddr & 48'h1F) > 48'd4096) begin
          model::fail($sformatf("axi%0d burst at %012x with len %0d crosses a 4 KB boundary", PORT, awaddr, awlen));
        end
        burst.address = longint'(awaddr);
        burst.length = int'(awlen);
        burst.received = 0;
        page = longint'(awaddr >> 12);
        burst.command = page_owner.exists(page) ? page_owner[page] : -1;
        burst.error = 0;
        if (burst.command >= 0) begin
          commands[burst.command].bursts_open++;
          commands[burst.command].bursts++;
          burst.error = commands[burst.command].write_error &&
                        !(commands[burst.command].first_error_only && commands[burst.command].error_sent);
          commands[burst.command].error_sent |= burst.error;
        end
        bursts.push_back(burst);
        while (early_beats.size() > 0 && bursts.size() > 0) begin
          take_beat(early_beats.pop_front());
        end
      end

      // write data
      if (wvalid && wready) begin
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        if (bursts.size() > 0) begin
          take_beat(beat);
        end else begin
          if (!awvalid && judge) begin
            model::fail($sformatf("axi%0d W beat before its AW was issued", PORT));
          end
          early_beats.push_back(beat);
        end
      end

      // write response
      if (bvalid && bready) begin
        if (responses[0].command >= 0) begin
          commands[responses[0].command].bursts_open--;
        end
        void'(responses.pop_front());
      end
      bvalid <= 1'b0;
      if (responses.size() > 0 && responses[0].due <= longint'(cycle) && !(bvalid && !bready)) begin
        bvalid <= 1'b1;
        bresp <= responses[0].response;
      end
      if (bvalid && !bready) begin
        bvalid <= 1'b1;
      end

      awready <= model::random_percent(STREAM_AXI + PORT, aw_ready_percent[PORT]);
      wready <= model::random_percent(STREAM_AXI + PORT, w_ready_percent[PORT]);
    end
  end

endmodule
