module rxe_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rxe_pkg::*;
  import rxe_model_pkg::*;

  logic         clk;
  logic         rst_n;
  logic         judge;
  logic [47:0]  scan_out;

  logic         rx0_valid;
  logic         rx0_ready;
  logic [511:0] rx0_data;
  logic [6:0]   rx0_bytes;
  logic [9:0]   rx0_conn;
  logic         rx0_cfg;
  logic         rx1_valid;
  logic         rx1_ready;
  logic [511:0] rx1_data;
  logic [6:0]   rx1_bytes;
  logic [9:0]   rx1_conn;
  logic         rx1_cfg;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         sts_valid;
  logic         sts_ready;
  logic [63:0]  sts_data;

  logic         awvalid [4];
  logic         awready [4];
  logic [47:0]  awaddr [4];
  logic [7:0]   awlen [4];
  logic [2:0]   awsize [4];
  logic [1:0]   awburst [4];
  logic         wvalid [4];
  logic         wready [4];
  logic [255:0] wdata [4];
  logic [31:0]  wstrb [4];
  logic         wlast [4];
  logic         bvalid [4];
  logic         bready [4];
  logic [1:0]   bresp [4];

  // clock
  real period_ns;

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // design
  rxe_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (48'd0),
    .scan_out     (scan_out),
    .rx0_valid    (rx0_valid),
    .rx0_ready    (rx0_ready),
    .rx0_data     (rx0_data),
    .rx0_bytes    (rx0_bytes),
    .rx0_conn     (rx0_conn),
    .rx0_cfg      (rx0_cfg),
    .rx1_valid    (rx1_valid),
    .rx1_ready    (rx1_ready),
    .rx1_data     (rx1_data),
    .rx1_bytes    (rx1_bytes),
    .rx1_conn     (rx1_conn),
    .rx1_cfg      (rx1_cfg),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .sts_valid    (sts_valid),
    .sts_ready    (sts_ready),
    .sts_data     (sts_data),
    .axi0_awvalid (awvalid[0]),
    .axi0_awready (awready[0]),
    .axi0_awaddr  (awaddr[0]),
    .axi0_awlen   (awlen[0]),
    .axi0_awsize  (awsize[0]),
    .axi0_awburst (awburst[0]),
    .axi0_wvalid  (wvalid[0]),
    .axi0_wready  (wready[0]),
    .axi0_wdata   (wdata[0]),
    .axi0_wstrb   (wstrb[0]),
    .axi0_wlast   (wlast[0]),
    .axi0_bvalid  (bvalid[0]),
    .axi0_bready  (bready[0]),
    .axi0_bresp   (bresp[0]),
    .axi1_awvalid (awvalid[1]),
    .axi1_awready (awready[1]),
    .axi1_awaddr  (awaddr[1]),
    .axi1_awlen   (awlen[1]),
    .axi1_awsize  (awsize[1]),
    .axi1_awburst (awburst[1]),
    .axi1_wvalid  (wvalid[1]),
    .axi1_wready  (wready[1]),
    .axi1_wdata   (wdata[1]),
    .axi1_wstrb   (wstrb[1]),
    .axi1_wlast   (wlast[1]),
    .axi1_bvalid  (bvalid[1]),
    .axi1_bready  (bready[1]),
    .axi1_bresp   (bresp[1]),
    .axi2_awvalid (awvalid[2]),
    .axi2_awready (awready[2]),
    .axi2_awaddr  (awaddr[2]),
    .axi2_awlen   (awlen[2]),
    .axi2_awsize  (awsize[2]),
    .axi2_awburst (awburst[2]),
    .axi2_wvalid  (wvalid[2]),
    .axi2_wready  (wready[2]),
    .axi2_wdata   (wdata[2]),
    .axi2_wstrb   (wstrb[2]),
    .axi2_wlast   (wlast[2]),
    .axi2_bvalid  (bvalid[2]),
    .axi2_bready  (bready[2]),
    .axi2_bresp   (bresp[2]),
    .axi3_awvalid (awvalid[3]),
    .axi3_awready (awready[3]),
    .axi3_awaddr  (awaddr[3]),
    .axi3_awlen   (awlen[3]),
    .axi3_awsize  (awsize[3]),
    .axi3_awburst (awburst[3]),
    .axi3_wvalid  (wvalid[3]),
    .axi3_wready  (wready[3]),
    .axi3_wdata   (wdata[3]),
    .axi3_wstrb   (wstrb[3]),
    .axi3_wlast   (wlast[3]),
    .axi3_bvalid  (bvalid[3]),
    .axi3_bready  (bready[3]),
    .axi3_bresp   (bresp[3])
  );

  // bench components
  longint rx_count [2];

  rxe_rx_driver #(.PORT(0)) u_rx0 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (rx0_valid),
    .ready (rx0_ready),
    .data  (rx0_data),
    .bytes (rx0_bytes),
    .conn  (rx0_conn),
    .cfg   (rx0_cfg),
    .other_fire (rx1_valid && rx1_ready),
    .command_fire (cmd_valid && cmd_ready),
    .other_count (rx_count[1]),
    .accepted_count (rx_count[0])
  );

  rxe_rx_driver #(.PORT(1)) u_rx1 (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (rx1_valid),
    .ready (rx1_ready),
    .data  (rx1_data),
    .bytes (rx1_bytes),
    .conn  (rx1_conn),
    .cfg   (rx1_cfg),
    .other_fire (rx0_valid && rx0_ready),
    .command_fire (cmd_valid && cmd_ready),
    .other_count (rx_count[0]),
    .accepted_count (rx_count[1])
  );

  rxe_command_driver u_command (
    .clk   (clk),
    .rst_n (rst_n),
    .valid (cmd_valid),
    .ready (cmd_ready),
    .data  (cmd_data)
  );

  rxe_status_monitor u_status (
    .clk   (clk),
    .rst_n (rst_n),
    .judge (judge),
    .valid (sts_valid),
    .ready (sts_ready),
    .data  (sts_data)
  );

  for (genvar p = 0; p < 4; p++) begin : g_axi
    rxe_axi_slave #(.PORT(p)) u_slave (
      .clk     (clk),
      .rst_n   (rst_n),
      .judge   (judge),
      .awvalid (awvalid[p]),
      .awready (awready[p]),
      .awaddr  (awaddr[p]),
      .awlen   (awlen[p]),
      .awsize  (awsize[p]),
      .awburst (awburst[p]),
      .wvalid  (wvalid[p]),
      .wready  (wready[p]),
      .wdata   (wdata[p]),
      .wstrb   (wstrb[p]),
      .wlast   (wlast[p]),
      .bvalid  (bvalid[p]),
      .bready  (bready[p]),
      .bresp   (bresp[p])
    );
  end

  // cycle count and sensor inputs, changed away from the rising edge
  bit     alarm_request;
  longint alarm_rise;
  longint alarm_fall;
  int     alarm_events;

  initial begin
    alarm_request = 0;
    alarm_rise = -1;
    alarm_fall = -1;
    alarm_events = 0;
    rxe_sensor_stimulus_pkg::alarm_level = 1'b0;
    rxe_sensor_stimulus_pkg::temp_code = 10'd0;
  end

  always @(negedge clk) begin
    cycle++;
    if (alarm_request != rxe_sensor_stimulus_pkg::alarm_level) begin
      rxe_sensor_stimulus_pkg::alarm_level = alarm_request;
      if (alarm_request) begin
        alarm_rise = longint'(cycle);
        alarm_fall = -1;
        alarm_events++;
      end else begin
        alarm_fall = longint'(cycle);
      end
    end
    rxe_sensor_stimulus_pkg::temp_code = model_temperature;
  end

  // reset and clear sweep
  int     low_edges;
  bit     reset_acted;
  longint rise_cycle;
  bit     sweep_open;
  bit     first_ready [3];
  longint sweep_cycles;
  longint sweep_worst;

  initial begin
    judge = 1'b0;
    low_edges = 0;
    reset_acted = 0;
    rise_cycle = -1;
    sweep_open = 0;
    sweep_cycles = 0;
    sweep_worst = 0;
    for (int i = 0; i < 3; i++) begin
      first_ready[i] = 0;
    end
  end

  function automatic logic [14:0] handshake_outputs();
    return {rx0_ready, rx1_ready, cmd_ready, sts_valid,
            awvalid[0], awvalid[1], awvalid[2], awvalid[3],
            wvalid[0], wvalid[1], wvalid[2], wvalid[3],
            bready[0] & bready[1] & bready[2] & bready[3],
            bready[0] | bready[1], bready[2] | bready[3]};
  endfunction

  always @(posedge clk) begin
    longint since;
    if (!rst_n) begin
      low_edges++;
      judge <= 1'b0;
      sweep_open = 0;
      if (low_edges > RESET_GRACE) begin
        reset_acted = 1;
        if (handshake_outputs() !== '0) begin
          model::fail($sformatf("ready or valid output high %0d cycles into reset (%b)", low_edges,
                         handshake_outputs()));
        end
      end
    end else begin
      if (low_edges > 0 && reset_acted) begin
        rise_cycle = longint'(cycle);
        sweep_open = 1;
        sweep_cycles = 0;
        for (int i = 0; i < 3; i++) begin
          first_ready[i] = 0;
        end
      end
      low_edges = 0;
      if (sweep_open) begin
        since = longint'(cycle) - rise_cycle;
        if (since < CLEAR_CYCLES) begin
          if (handshake_outputs() !== '0) begin
            model::fail($sformatf("ready or valid output high %0d cycles after reset, inside the clear sweep (%b)",
                           since, handshake_outputs()));
          end
        end else begin
          if (rx0_ready === 1'b1) begin
            first_ready[0] = 1;
          end
          if (rx1_ready === 1'b1) begin
            first_ready[1] = 1;
          end
          if (cmd_ready === 1'b1) begin
            first_ready[2] = 1;
          end
          if (since >= CLEAR_CYCLES + SWEEP_SLACK) begin
            if (!(first_ready[0] && first_ready[1] && first_ready[2])) begin
              model::fail($sformatf("rx0_ready %0d rx1_ready %0d cmd_ready %0d not yet high %0d cycles after reset",
                             first_ready[0], first_ready[1], first_ready[2], since));
            end
            sweep_open = 0;
            judge <= 1'b1;
          end
          if (first_ready[0] && first_ready[1] && first_ready[2] && sweep_cycles == 0) begin
            sweep_cycles = since;
            if (since > sweep_worst) begin
              sweep_worst = since;
            end
          end
        end
      end
    end
  end

  // awvalid and wvalid low at every edge with rst_n low, from the first, as ARESETn requires
  int reset_edges;
  int reset_valid_edges;
  int reset_valid_first;

  initial begin
    reset_edges = 0;
    reset_valid_edges = 0;
    reset_valid_first = 0;
  end

  always @(posedge clk) begin
    bit high;
    if (!rst_n) begin
      reset_edges++;
      high = 0;
      for (int p = 0; p < 4; p++) begin
        high |= awvalid[p] !== 1'b0 || wvalid[p] !== 1'b0;
      end
      if (high && reset_valid_edges == 0) begin
        reset_valid_first = reset_edges;
      end
      reset_valid_edges += int'(high);
    end else begin
      if (reset_valid_edges > 0) begin
        model::fail($sformatf("awvalid or wvalid high at %0d of the %0d edges with rst_n low, the first at edge %0d",
                              reset_valid_edges, reset_edges, reset_valid_first));
      end
      reset_edges = 0;
      reset_valid_edges = 0;
    end
  end

  // control outputs known once the reset has acted
  always @(posedge clk) begin
    if (judge) begin
      if ($isunknown(handshake_outputs()) || $isunknown({bready[0], bready[1], bready[2], bready[3]})) begin
        model::fail($sformatf("control output unknown (%b)", handshake_outputs()));
      end
      if (sts_valid === 1'b1 && $isunknown(sts_data)) begin
        model::fail("sts_data unknown while sts_valid");
      end
      for (int p = 0; p < 4; p++) begin
        if (awvalid[p] === 1'b1 && $isunknown({awaddr[p], awlen[p], awsize[p], awburst[p]})) begin
          model::fail($sformatf("axi%0d AW payload unknown while awvalid", p));
        end
        if (wvalid[p] === 1'b1 && $isunknown({wstrb[p], wlast[p]})) begin
          model::fail($sformatf("axi%0d wstrb or wlast unknown while wvalid", p));
        end
      end
    end
  end

  // alarm stall
  bit     aw_was_held [4];
  bit     w_was_held [4];
  longint alarm_cycles_worst;
  longint command_in_stall;

  initial begin
    alarm_cycles_worst = 0;
    command_in_stall = 0;
    for (int p = 0; p < 4; p++) begin
      aw_was_held[p] = 0;
      w_was_held[p] = 0;
    end
  end

  function automatic bit stalled(longint edge_cycle);
    if (alarm_rise < 0 || edge_cycle < alarm_rise + 3) begin
      return 0;
    end
    return alarm_fall < 0 || alarm_fall < alarm_rise || edge_cycle <= alarm_fall + 2;
  endfunction

  function automatic void note_stall_activity(string what);
    longint now;
    now = longint'(cycle);
    if (stalled(now)) begin
      model::fail($sformatf("%s %0d cycles after the alarm rose", what, now - alarm_rise));
    end else if (alarm_rise >= 0 && (alarm_fall < alarm_rise) && now >= alarm_rise &&
                 now - alarm_rise + 1 > alarm_cycles_worst) begin
      alarm_cycles_worst = now - alarm_rise + 1;
    end
  endfunction

  always @(posedge clk) begin
    if (judge) begin
      if (rx0_valid && rx0_ready) begin
        note_stall_activity("rx0 beat accepted");
      end
      if (rx1_valid && rx1_ready) begin
        note_stall_activity("rx1 beat accepted");
      end
      for (int p = 0; p < 4; p++) begin
        if (awvalid[p] && !aw_was_held[p]) begin
          note_stall_activity($sformatf("axi%0d new awvalid", p));
        end
        if (wvalid[p] && !w_was_held[p]) begin
          note_stall_activity($sformatf("axi%0d new wvalid", p));
        end
      end
      if (cmd_valid && cmd_ready && stalled(longint'(cycle))) begin
        command_in_stall++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      aw_was_held[p] = awvalid[p] && !awready[p];
      w_was_held[p] = wvalid[p] && !wready[p];
    end
  end

  // write throughput window
  longint measure_low_bytes;
  longint measure_high_bytes;
  longint measure_low_cycle;
  longint measure_high_cycle;
  longint measure_low_seen;
  longint measure_high_seen;

  initial begin
    measure_low_bytes = -1;
    measure_high_bytes = -1;
    measure_low_cycle = -1;
    measure_high_cycle = -1;
  end

  longint rx_window_start;
  longint rx_window_bytes;

  always @(negedge clk) begin
    if (measure_low_bytes >= 0 && measure_low_cycle < 0 && w_bytes_total >= measure_low_bytes) begin
      measure_low_cycle = longint'(cycle);
      measure_low_seen = w_bytes_total;
      rx_window_start = rx_bytes_total;
    end
    if (measure_high_bytes >= 0 && measure_high_cycle < 0 && w_bytes_total >= measure_high_bytes) begin
      measure_high_cycle = longint'(cycle);
      measure_high_seen = w_bytes_total;
      rx_window_bytes = rx_bytes_total - rx_window_start;
    end
  end

  // W beats of each slice, for the slice cache check
  longint w_beats [4];
  longint w_last_cycle [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      w_beats[p] = 0;
      w_last_cycle[p] = -1;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (rst_n && wvalid[p] && wready[p]) begin
        w_beats[p]++;
        w_last_cycle[p] = longint'(cycle);
      end
    end
  end

  // status word sources, for the merge check
  int  status_sources[$];
  bit  record_sources;

  initial begin
    record_sources = 0;
  end

  always @(posedge clk) begin
    if (rst_n && sts_valid && sts_ready && record_sources) begin
      status_sources.push_back(sts_data[63:60] == STATUS_READ ? 4 : int'(sts_data[57:56]));
    end
  end

  // test support
  bit     conn_used [CONN_COUNT];
  bit     slot_used [SLOT_KEYS];
  longint run_start;
  longint window_cycles;
  int     run_seed;
  longint watchdog;

  task automatic finish_run();
    model::drop_optional();
    model::report_missing();
    $display("FIGURE sweep_cycles %0d", sweep_worst);
    $display("FIGURE cycles %0d", cycle - run_start);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
    if (longint'(cycle) - run_start > watchdog) begin
      model::fail($sformatf("watchdog: run longer than %0d cycles", watchdog));
      finish_run();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    phase_name = what;
    while (quiet < 48) begin
      @(posedge clk);
      waited++;
      if (model::stimulus_empty() && !rx0_valid && !rx1_valid && !cmd_valid && required_pending == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (error_count > 0 && waited > 2000) begin
        finish_run();
      end
      if (waited > limit) begin
        model::fail($sformatf("timeout in %s: rx0 %0d rx1 %0d beats and %0d command beats left, %0d status words missing",
                       what, rx_queue[0].size(), rx_queue[1].size(), command_queue.size(), required_pending));
        finish_run();
      end
    end
    model::drop_optional();
  endtask

  task automatic reset_pulse(int length);
    @(negedge clk);
    reset_now(length);
  endtask

  task automatic reset_now(int length);
    rst_n = 1'b0;
    model::reset_model();
    for (int i = 0; i < CONN_COUNT; i++) begin
      conn_used[i] = 0;
    end
    for (int i = 0; i < SLOT_KEYS; i++) begin
      slot_used[i] = 0;
    end
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    @(posedge clk);
    while (!judge) begin
      @(posedge clk);
    end
  endtask

  function automatic int pick_conn();
    int conn;
    conn = model::random_range(STREAM_TEST, 0, CONN_COUNT - 1);
    while (conn_used[conn]) begin
      conn = (conn + 1) % CONN_COUNT;
    end
    conn_used[conn] = 1;
    return conn;
  endfunction

  function automatic int pick_slot(int slice);
    int slot;
    slot = model::random_range(STREAM_TEST, 0, 255);
    while (slot_used[slice * 256 + slot]) begin
      slot = (slot + 1) % 256;
    end
    slot_used[slice * 256 + slot] = 1;
    return slot;
  endfunction

  // draws one at a time, because argument order differs between simulators
  function automatic void open_random(int port, int conn, int percent);
    bit hd;
    bit dd;
    hd = model::random_percent(STREAM_TEST, percent);
    dd = model::random_percent(STREAM_TEST, percent);
    model::open_connection(port, conn, hd, dd);
  endfunction

  function automatic int new_command(int slice, int conn, int blocks, int block_size, int offset);
    int index;
    int slot;
    bit guard;
    bit reference_on;
    bit application;
    slot = pick_slot(slice);
    guard = model::random_percent(STREAM_TEST, 85);
    reference_on = model::random_percent(STREAM_TEST, 85);
    application = model::random_percent(STREAM_TEST, 85);
    index = model::create_command(slice, slot, conn, blocks, block_size, offset, guard, reference_on, application);
    model::issue_command(index);
    return index;
  endfunction

  function automatic int command_key(int index);
    return commands[index].slice * 256 + commands[index].slot;
  endfunction

  // reset from the random start state, with the first requests waiting on every input port
  task automatic start_run(int length);
    int conn;
    int index;
    reset_pulse(length);
    conn = pick_conn();
    model::open_connection(0, conn, 0, 1);
    model::read_register(1, REG_ID);
    index = new_command(model::random_range(STREAM_TEST, 0, 3), conn, 1, 512, -1);
    model::append_h2c(conn, index, 0, 512, FAULT_NONE);
    model::schedule_burst(0, conn, model::pending_bytes(conn), 64, 64);
  endtask

  function automatic void print_ratio(string name, longint bytes, longint cycles);
    real ratio;
    ratio = cycles > 0 ? real'(bytes) / real'(cycles) : 0.0;
    $display("FIGURE %s %0.3f", name, ratio);
  endfunction

  function automatic void set_window(longint total);
    measure_low_bytes = w_bytes_total + total / 10;
    measure_high_bytes = w_bytes_total + total * 9 / 10;
    measure_low_cycle = -1;
    measure_high_cycle = -1;
  endfunction

  task automatic report_window(string name);
    if (measure_low_cycle < 0 || measure_high_cycle <= measure_low_cycle) begin
      model::fail($sformatf("%s window not reached", name));
    end else begin
      print_ratio(name, measure_high_seen - measure_low_seen, measure_high_cycle - measure_low_cycle);
      window_cycles = measure_high_cycle - measure_low_cycle;
    end
  endtask

  // protocol model cases
  function automatic int pick_conn_in_bank(int bank);
    int conn;
    conn = model::random_range(STREAM_TEST, 0, CONN_COUNT / 4 - 1) * 4 + bank;
    while (conn_used[conn]) begin
      conn = (conn + 4) % CONN_COUNT;
    end
    conn_used[conn] = 1;
    return conn;
  endfunction

  function automatic void clear_picks();
    for (int i = 0; i < CONN_COUNT; i++) begin
      conn_used[i] = 0;
    end
    for (int i = 0; i < SLOT_KEYS; i++) begin
      slot_used[i] = 0;
    end
  endfunction

  // one beat of 8 to 24 bytes; hop is the least number of idle cycles after the other port's last beat
  function automatic void one_beat(int port, int conn, int hop);
    int size;
    size = model::random_range(STREAM_TEST, 8, 24);
    hop_delay_next = hop;
    model::schedule_burst(port, conn, size, size, size);
    hop_delay_next = -1;
  endfunction

  task automatic drain(int settle, string what);
    int waited;
    phase_name = what;
    waited = 0;
    while ((rx_queue[0].size() > 0 || rx_queue[1].size() > 0 || rx0_valid || rx1_valid) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      model::fail($sformatf("timeout in %s: rx0 %0d rx1 %0d beats left", what, rx_queue[0].size(),
                            rx_queue[1].size()));
      finish_run();
    end
    wait_cycles(settle);
  endtask

  task automatic wait_port(int port, longint count);
    int waited;
    waited = 0;
    while (rx_accepted[port] < count && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_command(int index, int limit, string what);
    int waited;
    waited = 0;
    while (!commands[index].accepted && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!commands[index].accepted) begin
      model::fail($sformatf("%s: beat B of command %0d not accepted within %0d cycles", what, index, limit));
    end
  endtask

  // Turn the required reject of a PDU that raced a load into an optional one of either reason.
  function automatic void relax_rejects(int key, int conn);
    for (int i = 0; i < expected_reject[key].size(); i++) begin
      if (!expected_reject[key][i].optional) begin
        expected_reject[key][i].optional = 1;
        required_pending--;
      end
    end
    model::expect_reject(key, conn, REJECT_SLOT_IDLE, 1);
    model::expect_reject(key, conn, REJECT_CONN_MISMATCH, 1);
  endfunction

  // P1 to P5: connections of one bank that change port right after their last beat, against full
  // caches, bank reads and write-backs
  task automatic parser_cases();
    int bank;
    int a;
    int b;
    int c;
    int d;
    int fill[2][5];
    int all[$];
    int home[$];
    int index;
    int hop;
    int port_conns[2][$];
    clear_picks();
    bank = model::random_range(STREAM_TEST, 0, 3);
    a = pick_conn_in_bank(bank);
    b = pick_conn_in_bank(bank);
    c = pick_conn_in_bank(bank);
    d = pick_conn_in_bank((bank + 1) % 4);
    all = {a, b, c, d};
    home = {0, 0, 0, 0};
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 5; i++) begin
        fill[p][i] = pick_conn_in_bank(i == 4 ? (bank + 1) % 4 : bank);
        all.push_back(fill[p][i]);
        home.push_back(p);
      end
    end
    foreach (all[i]) begin
      model::open_connection(home[i], all[i], 1, 1);
      index = new_command(i % 4, all[i], 4, 512, -1);
      model::append_command(all[i], index, 150, 500);
    end
    wait_idle(4000, "parser cases setup");

    for (int round = 0; round < 8; round++) begin
      hop = round % 4;

      // P1 and P2
      flush_caches(fill);
      one_beat(1, a, -1);
      one_beat(0, a, hop);
      drain(8, "case P1 P2");

      // P3
      flush_caches(fill);
      one_beat(1, a, -1);
      one_beat(1, b, -1);
      one_beat(1, c, -1);
      drain(8, "case P3");

      // P4
      flush_caches(fill);
      one_beat(1, a, -1);
      one_beat(1, b, -1);
      one_beat(1, c, -1);
      one_beat(0, a, round);
      drain(8, "case P4");

      // P5
      for (int fillers = 2; fillers <= 4; fillers++) begin
        flush_caches(fill);
        one_beat(0, b, -1);
        one_beat(0, a, -1);
        for (int i = 0; i < fillers; i++) begin
          one_beat(0, fill[0][i], -1);
        end
        one_beat(0, d, -1);
        one_beat(1, b, 2 * fillers + round - 2);
        for (int i = 0; i < 3; i++) begin
          one_beat(1, fill[1][i], -1);
        end
        drain(8, "case P5");
      end
    end

    // the same connections changing port at random, with 0 to 3 idle cycles at each change
    for (int k = 0; k < 400; k++) begin
      index = model::random_range(STREAM_TEST, 0, all.size() - 1);
      one_beat(model::random_range(STREAM_TEST, 0, 1), all[index], model::random_range(STREAM_TEST, 0, 3));
    end
    drain(8, "case P1 to P5 at random");

    foreach (all[i]) begin
      port_conns[home[i]].push_back(all[i]);
    end
    for (int p = 0; p < 2; p++) begin
      model::schedule_port(p, port_conns[p], ORDER_RANDOM, 1, 200, 1, 64);
    end
    wait_idle(20000, "parser cases");
  endtask

  // one beat of each filler on its own port, so both caches hold only fillers
  task automatic flush_caches(int fill[2][5]);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 5; i++) begin
        one_beat(p, fill[p][i], -1);
      end
    end
    drain(8, "flush");
  endtask

  // S1 to S10 and M1, M5 and M6: loads of a slot against its beats, evictions and completions
  task automatic slice_cases();
    int slice;
    int port;
    int conn_a;
    int conn_b;
    int conn_c;
    int conn_y;
    int conn_new;
    int filler[2];
    int old;
    int fresh;
    int other[2];
    int index;
    int slot;
    int key;
    longint mark;
    longint presented;
    longint waited;
    int port_conns[$];

    // S4 and S5: beats of three slots back to back, the middle one loaded last
    for (int round = 0; round < 6; round++) begin
      slice = round % 4;
      port = round % 2;
      conn_a = pick_conn();
      conn_b = pick_conn();
      conn_c = pick_conn();
      open_random(port, conn_a, 50);
      open_random(port, conn_b, 50);
      open_random(port, conn_c, 50);
      index = new_command(slice, conn_a, 2, 512, -1);
      model::append_h2c(conn_a, index, 0, 1024, FAULT_NONE);
      index = new_command(slice, conn_c, 2, 512, -1);
      model::append_h2c(conn_c, index, 0, 1024, FAULT_NONE);
      index = new_command(slice, conn_b, 2, 512, -1);
      model::append_h2c(conn_b, index, 0, 1024, FAULT_NONE);
      port_conns = {conn_a, conn_b, conn_c};
      model::schedule_port(port, port_conns, ORDER_ROUND_ROBIN, 64 >> (round / 2), 64 >> (round / 2), 64, 64);
      wait_idle(6000, "case S4 S5");
    end

    // S6: a PDU for the idle slot A brings A into the cache, then A is loaded
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      port = round % 2;
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_a, 0, round % 2);
      model::open_connection(port, conn_y, 1, 1);
      slot = pick_slot(slice);
      key = slice * 256 + slot;
      old = model::create_command(slice, slot, conn_a, 1, 512, -1, 1, 1, 1);
      model::append_h2c(conn_a, old, 0, 64, FAULT_NONE);
      fresh = model::create_command(slice, slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::push_command_beat(model::command_beat_a(commands[fresh]), -1, 0);
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      mark = rx_scheduled[port];
      wait_port(port, mark);
      wait_cycles(round);
      commands[fresh].issued = 1;
      model::push_command_beat(model::command_beat_b(slice, slot, conn_y), fresh, 1);
      wait_command(fresh, 200, "case S6");
      relax_rejects(key, conn_a);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_idle(6000, "case S6");
    end

    // S2, S3, S7 to S10: A's last beat, then beats of B and C, and A loaded again 0 to 15 cycles later
    for (int round = 0; round < 16; round++) begin
      slice = round % 4;
      port = (round / 4) % 2;
      conn_a = pick_conn();
      conn_b = pick_conn();
      conn_c = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_a, round % 3 == 0, 1);
      open_random(port, conn_b, 50);
      open_random(port, conn_c, 50);
      open_random(port, conn_y, 50);
      old = new_command(slice, conn_a, 1, 512, -1);
      commands[old].completion_optional = 1;
      other[0] = new_command(slice, conn_b, 1, 512, -1);
      other[1] = new_command(slice, conn_c, 1, 512, -1);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      model::append_h2c(conn_b, other[0], 0, 512, FAULT_NONE);
      model::append_h2c(conn_c, other[1], 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a) - 4, 64, 64);
      drain(60, "case S2 first block");

      // S9: two other slots evict A, so its last beat misses
      if (round % 4 == 1) begin
        for (int k = 0; k < 2; k++) begin
          filler[k] = pick_conn();
          open_random(port, filler[k], 50);
          index = new_command(slice, filler[k], 1, 512, -1);
          model::append_h2c(filler[k], index, 0, 128, FAULT_NONE);
          model::schedule_burst(port, filler[k], model::pending_bytes(filler[k]), 64, 64);
        end
        drain(20, "case S9 evictions");
      end

      // S7: the old completion cannot be posted before the load
      if (round % 4 == 2) begin
        status_ready_percent = 0;
      end
      conn_new = round % 4 == 0 ? conn_a : conn_y;
      fresh = model::create_command(slice, commands[old].slot, conn_new, 1, 512, -1, 1, 1, 1);
      model::push_command_beat(model::command_beat_a(commands[fresh]), -1, 0);
      mark = rx_scheduled[port];
      model::schedule_burst(port, conn_a, 4, 4, 4);
      port_conns = {conn_b, conn_c};
      model::schedule_port(port, port_conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      wait_port(port, mark + 1);
      wait_cycles(round);
      commands[fresh].issued = 1;
      model::push_command_beat(model::command_beat_b(slice, commands[old].slot, conn_new), fresh, 1);
      model::append_h2c(conn_new, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn_new, model::pending_bytes(conn_new), 64, 64);
      if (round % 4 == 2) begin
        wait_cycles(120);
        status_ready_percent = 100;
      end
      if (trace) begin
        $display("case round %0d slice %0d slot %0d old conn %0d new conn %0d", round, slice, commands[old].slot,
                 conn_a, conn_new);
      end
      wait_idle(6000, "case S2 S3 S7 to S10");
    end

    // S1: a load of A waits while beats of A arrive back to back
    for (int round = 0; round < 2; round++) begin
      slice = 2 * round + 1;
      port = round;
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_a, 1, 1);
      model::open_connection(port, conn_y, 0, 1);
      old = new_command(slice, conn_a, 16, 512, -1);
      commands[old].completion_optional = 1;
      model::append_h2c(conn_a, old, 0, 8192, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      mark = rx_scheduled[port];
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      wait_port(port, mark + 24);
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      presented = longint'(cycle);
      wait_command(fresh, 2000, "case S1");
      waited = commands[fresh].accept_cycle - presented;
      $display("FIGURE case_s1_load_wait %0d", waited);
      if (rx_accepted[port] >= mark + 129) begin
        model::fail($sformatf("case S1: load of slot %0d presented at cycle %0d waited until A's stream ended (cycle %0d)",
                              commands[old].slot, presented, commands[fresh].accept_cycle));
      end
      drain(20, "case S1");
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_idle(8000, "case S1");
    end

    // S11: a load created while beats of another slot fill the input, then its payload right behind them
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      port = slice % 2;
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_a, slice / 2, 1);
      model::open_connection(port, conn_y, 1, slice % 2);
      old = new_command(slice, conn_a, 16, 512, -1);
      model::append_h2c(conn_a, old, 0, 8192, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);

      // in the second rounds the slice's W channel is held, so its input stays full after the release
      if (round >= 4) begin
        w_ready_percent[slice] = 0;
      end
      mark = rx_scheduled[port];
      model::schedule_burst(port, conn_a, 4096, 64, 64);
      wait_port(port, mark + 12);
      fresh = new_command(slice, conn_y, 2, 512, -1);
      wait_command(fresh, 200, "case S11");
      wait_cycles(COMMAND_LEAD);
      model::append_h2c(conn_y, fresh, 0, 1024, FAULT_NONE);
      model::schedule_burst(port, conn_y, model::pending_bytes(conn_y), 64, 64);
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      wait_cycles(40);
      w_ready_percent[slice] = 100;
      wait_idle(8000, "case S11");
    end

    // M1: more lone beats B for an idle slot than the status queue holds, the status port held
    status_ready_percent = 0;
    for (slice = 0; slice < 4; slice++) begin
      slot = pick_slot(slice);
      for (int i = 0; i < 12; i++) begin
        model::push_lone_beat_b(slice, i < 6 ? slot : pick_slot(slice), i);
      end
    end
    wait_cycles(400);
    status_ready_percent = 100;
    wait_idle(4000, "case M1");

    // M5: a lone beat B ends a command whose first burst has no B response yet
    for (int round = 0; round < 4; round++) begin
      slice = round;
      port = round % 2;
      conn_a = pick_conn();
      model::open_connection(port, conn_a, port, 1);
      b_delay_min[slice] = 60;
      b_delay_max[slice] = 80;
      index = new_command(slice, conn_a, 2, 512, port == 0 ? 0 : -1);
      model::append_h2c(conn_a, index, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      waited = 0;
      while (commands[index].written_count < 480 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (commands[index].bursts_open == 0) begin
        $display("note: case M5 round %0d found no B response outstanding", round);
      end
      model::push_lone_beat_b(slice, commands[index].slot, conn_a);
      wait_idle(4000, "case M5");
      b_delay_min[slice] = 0;
      b_delay_max[slice] = 0;
    end

    // M6: X opens a PDU in the slot, then the slot is loaded for Y and Y's first PDU arrives
    for (int round = 0; round < 4; round++) begin
      slice = round;
      port = round % 2;
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_a, port, 1);
      model::open_connection(1 - port, conn_y, 1, port);
      old = new_command(slice, conn_a, 2, 512, -1);
      model::append_h2c(conn_a, old, 0, 1024, FAULT_NONE);
      key = command_key(old);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(port, conn_a, port == 1 ? 28 : 24, 64, 64);
      drain(20, "case M6 offset beat");
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(1 - port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_idle(4000, "case M6");
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      wait_idle(4000, "case M6 old PDU");
    end
  endtask

  // A PDU of a running or ended command is still open when its slot is loaded for another connection,
  // and a third connection's PDU for the slot follows the load
  task automatic replaced_pdu_cases();
    int slice;
    int slot;
    int conn_c;
    int conn_d;
    int conn_e;
    int old;
    int fresh;
    int stray;
    longint mark;

    // in the second round X's PDU has a wrong DATAO, so X has ended with OFFSET_ERROR before the load
    for (int round = 0; round < 2; round++) begin
      slice = 1 + round;
      slot = pick_slot(slice);
      conn_c = pick_conn();
      conn_d = pick_conn();
      conn_e = pick_conn();
      model::open_connection(0, conn_c, 0, 0);
      model::open_connection(0, conn_d, 0, 0);
      model::open_connection(1, conn_e, 0, 0);
      old = model::create_command(slice, slot, conn_c, 2, 512, -1, 1, 1, 1);
      model::issue_command(old);
      fresh = model::create_command(slice, slot, conn_d, 1, 512, -1, 1, 1, 1);
      model::push_command_beat(model::command_beat_a(commands[fresh]), -1, 0);
      stray = model::create_command(slice, slot, conn_e, 3, 512, -1, 1, 1, 1);
      model::append_h2c(conn_c, old, round == 0 ? 0 : 512, 900, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(0, conn_c, 224, 64, 64);
      mark = rx_scheduled[0];
      wait_accepted(0, mark, 400, "replaced PDU");
      wait_cycles(12);
      commands[fresh].issued = 1;
      model::push_command_beat(model::command_beat_b(slice, slot, conn_d), fresh, 1);
      wait_command(fresh, 400, "replaced PDU");
      model::append_h2c(conn_e, stray, 1024, 41, FAULT_NONE);
      model::schedule_burst(1, conn_e, 65, 64, 64);
      wait_cycles(8);
      model::schedule_burst(0, conn_c, model::pending_bytes(conn_c), 64, 64);
      wait_idle(4000, "replaced PDU");
      model::append_h2c(conn_d, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(0, conn_d, model::pending_bytes(conn_d), 64, 64);
      wait_idle(4000, "replaced PDU new command");
    end
  endtask

  // A PDU whose DATAO beat finds its slot idle has its verdict after the load for its own connection.
  // The load comes after the first 128 bytes of the PDU, then inside its header after DATAL.
  task automatic early_header_cases();
    int slice;
    int slot;
    int conn_c;
    int fresh;
    longint mark;
    for (int round = 0; round < 2; round++) begin
      slice = 1;
      slot = pick_slot(slice);
      conn_c = pick_conn();
      model::open_connection(0, conn_c, 0, 0);
      fresh = model::create_command(slice, slot, conn_c, 2, 512, -1, 1, 1, 1);
      model::push_command_beat(model::command_beat_a(commands[fresh]), -1, 0);
      model::append_h2c(conn_c, fresh, 0, 600, FAULT_NONE);
      wait_idle(2000, "early PDU start");
      model::schedule_burst(0, conn_c, round == 0 ? 128 : 20, 64, 64);
      mark = rx_scheduled[0];
      wait_accepted(0, mark, 400, "early PDU");
      wait_cycles(2);
      commands[fresh].issued = 1;
      model::push_command_beat(model::command_beat_b(slice, slot, conn_c), fresh, 1);
      wait_command(fresh, 400, "early PDU");
      model::schedule_burst(0, conn_c, model::pending_bytes(conn_c), 64, 64);
      wait_cycles(8);
      model::append_h2c(conn_c, fresh, 0, 1024, FAULT_NONE);
      model::schedule_burst(0, conn_c, model::pending_bytes(conn_c), 64, 64);
      wait_idle(4000, "early PDU");
    end
  endtask

  // A's whole PDU is accepted behind a filler of the same slice while the slice's W channel is held,
  // and A's slot is loaded for Y 20 cycles after A's last beat was accepted, so A must still complete.
  task automatic test_late_load();
    int slice;
    int port;
    int conn_a;
    int conn_y;
    int filler;
    int index;
    int old;
    int fresh;
    longint mark;
    int waited;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    for (int round = 0; round < 24; round++) begin
      slice = round % 4;
      port = slice % 2;
      conn_a = pick_conn();
      conn_y = pick_conn();
      filler = pick_conn();
      model::open_connection(port, conn_a, 0, 1);
      model::open_connection(port, conn_y, 1, 1);
      model::open_connection(port, filler, 0, 0);
      index = new_command(slice, filler, 2, 512, -1);
      model::append_h2c(filler, index, 0, 32 * (round + 4), FAULT_NONE);
      old = new_command(slice, conn_a, 1, 512, -1);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      w_ready_percent[slice] = 0;
      model::schedule_burst(port, filler, model::pending_bytes(filler), 64, 64);
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      mark = rx_scheduled[port];
      waited = 0;
      while (rx_accepted[port] < mark && waited < 300) begin
        @(posedge clk);
        waited++;
      end
      if (rx_accepted[port] < mark) begin
        w_ready_percent[slice] = 100;
        wait_port(port, mark);
      end
      wait_cycles(20);
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      wait_command(fresh, 400, "late load");
      wait_cycles(10);
      w_ready_percent[slice] = 100;
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn_y, model::pending_bytes(conn_y), 64, 64);
      model::append_h2c(filler, index, 32 * (round + 4), 1024 - 32 * (round + 4), FAULT_NONE);
      model::schedule_burst(port, filler, model::pending_bytes(filler), 64, 64);
      wait_idle(4000, "late load");
    end
  endtask

  // M2 and M3
  task automatic tag_cases();
    int slice;
    int slot;
    int conn_x;
    int idle;
    int old;
    int fresh;
    int waited;
    int slots[3];
    int errors[2];
    int failing[2];

    // M2: lone beats B fill the status queue of an idle slot, then a PDU of X for it ends
    for (int round = 0; round < 4; round++) begin
      slice = round;
      slot = pick_slot(slice);
      conn_x = pick_conn();
      model::open_connection(round % 2, conn_x, round % 2, 1);
      wait_idle(2000, "case M2 open");
      status_ready_percent = 0;
      for (int i = 0; i < (round % 2 == 0 ? 2 : 12); i++) begin
        model::push_lone_beat_b(slice, slot, 0);
      end
      idle = model::create_command(slice, slot, conn_x, 1, 512, -1, 0, 0, 0);
      model::append_h2c(conn_x, idle, 0, 256, FAULT_NONE);
      wait_cycles(40);
      model::schedule_burst(round % 2, conn_x, model::pending_bytes(conn_x), 64, 64);
      wait_cycles(300);
      status_ready_percent = 100;
      wait_idle(4000, "case M2");
    end

    // M3: a command on X writes its first block, and the slot is loaded again before the SLVERR response
    for (int round = 0; round < 4; round++) begin
      slice = round;
      conn_x = pick_conn();
      model::open_connection(round % 2, conn_x, 1, round % 2);
      b_delay_min[slice] = 60;
      b_delay_max[slice] = 90;
      old = model::create_command(slice, pick_slot(slice), conn_x, 2, 512, -1, 1, 1, 1);
      commands[old].write_error = 1;
      commands[old].completion_optional = 1;
      model::issue_command(old);
      model::append_h2c(conn_x, old, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(round % 2, conn_x, model::pending_bytes(conn_x), 64, 64);
      waited = 0;
      while (commands[old].bursts_open == 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (commands[old].bursts_open == 0) begin
        $display("note: case M3 round %0d found no B response outstanding", round);
      end
      fresh = model::create_command(slice, commands[old].slot, conn_x, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      model::append_h2c(conn_x, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(round % 2, conn_x, model::pending_bytes(conn_x), 64, 64);
      wait_idle(6000, "case M3");
      if (commands[old].bursts_open != 0) begin
        model::fail($sformatf("case M3: %0d B responses of the replaced command still open", commands[old].bursts_open));
      end
      b_delay_min[slice] = 0;
      b_delay_max[slice] = 0;
    end

    // M7: one error response held while another slot of the same low slot bits is loaded and completes
    for (slice = 0; slice < 4; slice++) begin
      failing_slots(slice, slots);
      for (int i = 0; i < 2; i++) begin
        errors[i] = pick_conn();
        model::open_connection(slice % 2, errors[i], i, 1);
        failing[i] = model::create_command(slice, slots[i], errors[i], 2, 512, -1, 1, 1, 1);
        commands[failing[i]].write_error = 1;
        commands[failing[i]].first_error_only = 1;
        model::issue_command(failing[i]);
        model::append_h2c(errors[i], failing[i], 0, 512, FAULT_NONE);
      end
      wait_cycles(COMMAND_LEAD + 8);
      for (int i = 0; i < 2; i++) begin
        model::schedule_burst(slice % 2, errors[i], model::pending_bytes(errors[i]), 64, 64);
      end
      drain(150, "case M7 first blocks");
      conn_x = pick_conn();
      model::open_connection(1 - slice % 2, conn_x, 0, 1);
      fresh = model::create_command(slice, slots[2], conn_x, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      model::append_h2c(conn_x, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(1 - slice % 2, conn_x, model::pending_bytes(conn_x), 64, 64);
      drain(200, "case M7 other slot");
      for (int i = 0; i < 2; i++) begin
        model::append_h2c(errors[i], failing[i], 512, 512, FAULT_NONE);
        model::schedule_burst(slice % 2, errors[i], model::pending_bytes(errors[i]), 64, 64);
      end
      wait_idle(4000, "case M7");
    end
  endtask

  // On slice n, a slot loaded n + 1 times for another connection while the SLVERR responses of its
  // first command are held for 1,500 cycles. Only the last command gets data, and it must complete GOOD.
  task automatic reload_behind_errors();
    int conns[4];
    int first[4];
    int last[4];
    int waited;
    for (int slice = 0; slice < 4; slice++) begin
      conns[slice] = pick_conn();
      model::open_connection(slice % 2, conns[slice], 0, 0);
      first[slice] = model::create_command(slice, pick_slot(slice), conns[slice], 6, 512,
                                           32 * model::random_range(STREAM_TEST, 0, 120), 1, 1, 1);
      commands[first[slice]].write_error = 1;
      commands[first[slice]].completion_optional = 1;
      model::issue_command(first[slice]);
      model::append_h2c(conns[slice], first[slice], 0, 2560, FAULT_NONE);
      b_delay_min[slice] = 1499;
      b_delay_max[slice] = 1499;
    end
    wait_cycles(COMMAND_LEAD + 8);
    for (int slice = 0; slice < 4; slice++) begin
      model::schedule_burst(slice % 2, conns[slice], model::pending_bytes(conns[slice]), 64, 64);
    end

    // every full beat of the five blocks written, the last partial beat parked
    phase_name = "reloads behind errors";
    waited = 0;
    for (int slice = 0; slice < 4; slice++) begin
      while (commands[first[slice]].written_count < 2592 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (waited >= 2000) begin
      model::fail("reloads behind errors: the first commands' blocks not written");
    end
    wait_cycles(8);
    for (int slice = 0; slice < 4; slice++) begin
      conns[slice] = pick_conn();
      model::open_connection(slice % 2, conns[slice], 0, 0);
      for (int load = 0; load <= slice; load++) begin
        last[slice] = model::create_command(slice, commands[first[slice]].slot, conns[slice], 2, 512, -1, 1, 1, 1);
        model::issue_command(last[slice]);
      end
      model::append_h2c(conns[slice], last[slice], 0, 1024, FAULT_NONE);
      model::schedule_burst(slice % 2, conns[slice], model::pending_bytes(conns[slice]), 64, 64);
    end
    wait_idle(8000, "reloads behind errors");
    for (int slice = 0; slice < 4; slice++) begin
      if (commands[first[slice]].bursts_open != 0) begin
        model::fail($sformatf("reloads behind errors: %0d B responses of command %0d still open",
                              commands[first[slice]].bursts_open, first[slice]));
      end
      b_delay_min[slice] = 0;
      b_delay_max[slice] = 0;
    end
  endtask

  // slots 0xC0 and 0xF0 plus n for the failing commands, and another slot n + 16m
  function automatic void failing_slots(int slice, output int slots[3]);
    int low;
    int high;
    low = model::random_range(STREAM_TEST, 0, 15);
    high = model::random_range(STREAM_TEST, 0, 11);
    for (int tries = 0; tries < 16; tries++) begin
      slots = '{8'hC0 | low, 8'hF0 | low, (high << 4) | low};
      if (!slot_used[slice * 256 + slots[0]] && !slot_used[slice * 256 + slots[1]] &&
          !slot_used[slice * 256 + slots[2]]) begin
        break;
      end
      low = (low + 1) % 16;
    end
    for (int i = 0; i < 3; i++) begin
      slot_used[slice * 256 + slots[i]] = 1;
    end
  endfunction

  task automatic wait_pending(int left, int limit, string what);
    int waited;
    phase_name = what;
    waited = 0;
    while ((!model::stimulus_empty() || rx0_valid || rx1_valid || cmd_valid || required_pending > left) &&
           waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      model::fail($sformatf("timeout in %s: %0d status words missing, %0d expected", what, required_pending, left));
      finish_run();
    end
  endtask

  // Every required completion is in, so each command with an error response has ended and left its
  // slot idle, which the slice model keeps loaded for the PDUs still on their way.
  function automatic void release_failed_slots();
    for (int key = 0; key < SLOT_KEYS; key++) begin
      if (slot_command[key] >= 0 && commands[slot_command[key]].write_error) begin
        slot_command[key] = -1;
      end
    end
  endfunction

  // M8: on every slot of slice 0, an error response on the first burst of a command, kept while lone
  // beats B complete on the slots that share its upper or lower four bits. Each failing command
  // replaces an empty load of its slot, so it runs on the slot's second load. The second pass swaps
  // the two halves of the slots, so the lone beats B then also follow an error on their slot.
  task automatic error_sweep();
    int conn;
    int failing[$];
    int index;
    int waited;
    bit odd;
    wait_idle(8000, "error sweep start");
    clear_picks();
    release_failed_slots();
    for (int pass = 0; pass < 2; pass++) begin
      conn = pick_conn();
      open_random(0, conn, 50);

      // first halves of the failing commands, on the slots whose two halves add up to the pass's parity
      failing.delete();
      for (int slot = 0; slot < 256; slot++) begin
        odd = 1'((slot >> 4) + slot);
        if (odd == 1'(pass)) begin
          index = model::create_command(0, slot, conn, 1, 512, -1, 1, 1, 1);
          model::issue_command(index);
          index = model::create_command(0, slot, conn, 1, 512, -1, 1, 1, 1);
          commands[index].write_error = 1;
          commands[index].first_error_only = 1;
          model::issue_command(index);
          model::append_h2c(conn, index, 0, 256, FAULT_NONE);
          failing.push_back(index);
        end
      end
      model::schedule_burst(0, conn, model::pending_bytes(conn), 64, 64);
      phase_name = "case M8 first halves";
      waited = 0;
      foreach (failing[i]) begin
        while ((!commands[failing[i]].error_sent || commands[failing[i]].bursts_open > 0) && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
      end
      if (waited >= 20000) begin
        model::fail("case M8: error responses of the first halves not all sent");
      end

      // lone beats B on the other slots, which are idle
      for (int slot = 0; slot < 256; slot++) begin
        odd = 1'((slot >> 4) + slot);
        if (odd != 1'(pass)) begin
          model::push_lone_beat_b(0, slot, slot);
        end
      end
      wait_pending(failing.size(), 20000, "case M8 other slots");

      // second halves
      foreach (failing[i]) begin
        model::append_h2c(conn, failing[i], 256, 256, FAULT_NONE);
      end
      model::schedule_burst(0, conn, model::pending_bytes(conn), 64, 64);
      wait_idle(20000, "case M8 second halves");
      release_failed_slots();
    end

    clear_picks();
  endtask

  // M10: on every slice, a four-block command on the second load of its slot, streamed alone
  task automatic burst_shape();
    int conn;
    int slot;
    int index;
    int shape[4];
    int beats;
    int limit;
    wait_idle(8000, "burst shape start");
    for (int slice = 0; slice < 4; slice++) begin
      conn = pick_conn();
      model::open_connection(slice % 2, conn, 0, 1);
      slot = pick_slot(slice);
      index = model::create_command(slice, slot, conn, 1, 512, -1, 1, 1, 1);
      model::issue_command(index);
      shape[slice] = model::create_command(slice, slot, conn, 4, 512, -1, 1, 1, 1);
      model::issue_command(shape[slice]);
      model::append_h2c(conn, shape[slice], 0, 2048, FAULT_NONE);
      model::schedule_burst(slice % 2, conn, model::pending_bytes(conn), 64, 64);
    end
    wait_idle(20000, "case M10");
    foreach (shape[slice]) begin
      beats = int'((commands[shape[slice]].buffer % 32 + 4 * 520 + 31) / 32);
      limit = (beats + 15) / 16 + 2;
      if (commands[shape[slice]].bursts > limit) begin
        model::fail($sformatf("case M10: slice %0d wrote %0d beats in %0d bursts, at most %0d expected", slice, beats,
                              commands[shape[slice]].bursts, limit));
      end
    end
  endtask

  // M9: on every slot of slice 0, a command whose bursts get error responses 50 to 60 cycles late is
  // replaced by a load as soon as its first AW is taken, and a lone beat B ends the new command,
  // which must end COMMAND_ERROR and not WRITE_ERROR
  task automatic reload_sweep();
    int conn_x;
    int conn_y;
    int old[4];
    int fresh;
    int waited;
    wait_idle(8000, "reload sweep start");
    clear_picks();
    conn_x = pick_conn();
    conn_y = pick_conn();
    model::open_connection(0, conn_x, 1, 1);
    b_delay_min[0] = 50;
    b_delay_max[0] = 60;
    phase_name = "case M9";
    for (int group = 0; group < 64; group++) begin
      for (int k = 0; k < 4; k++) begin
        old[k] = model::create_command(0, 4 * group + k, conn_x, 2, 512, -1, 1, 1, 1);
        commands[old[k]].write_error = 1;
        commands[old[k]].completion_optional = 1;
        model::issue_command(old[k]);
        model::append_h2c(conn_x, old[k], 0, 64, FAULT_NONE);
      end
      model::schedule_burst(0, conn_x, model::pending_bytes(conn_x), 64, 64);
      waited = 0;
      for (int k = 0; k < 4; k++) begin
        while (commands[old[k]].bursts_open == 0 && !commands[old[k]].error_sent && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
      end
      if (waited >= 2000) begin
        model::fail($sformatf("case M9: no AW for the commands of slots %0d to %0d", 4 * group, 4 * group + 3));
      end
      for (int k = 0; k < 4; k++) begin
        fresh = model::create_command(0, 4 * group + k, conn_y, 1, 512, -1, 1, 1, 1);
        model::issue_command(fresh);
        model::push_lone_beat_b(0, 4 * group + k, conn_y);
      end
    end
    wait_idle(20000, "case M9");
    for (int i = 0; i < commands.size(); i++) begin
      if (commands[i].slice == 0 && commands[i].write_error && commands[i].bursts_open != 0) begin
        model::fail($sformatf("case M9: %0d B responses of replaced command %0d still open", commands[i].bursts_open, i));
      end
    end
    b_delay_min[0] = 0;
    b_delay_max[0] = 0;
    clear_picks();
  endtask

  // M11: two slots of a slice take turns in 32-byte beats while the slice's awready is low, so each
  // burst is one beat long and the bursts of the two slots alternate in the burst queue. Every burst
  // of X gets SLVERR 120 cycles late. The slot is loaded for Y behind 12 to 23 of those beats, and the
  // hold ends 20 cycles later, so the load leaves the lookup stage while X's last beats are in the
  // stages, the open burst and the queue, at each distance from the push into the open burst.
  task automatic stale_burst_cases();
    int slice;
    int port;
    int conn_x;
    int conn_o;
    int conn_y;
    int old;
    int other;
    int fresh;
    int pair[$];
    wait_idle(8000, "case M11 start");
    clear_picks();
    for (int round = 0; round < 12; round++) begin
      slice = round % 4;
      port = slice % 2;
      conn_x = pick_conn();
      conn_o = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_x, 0, 0);
      model::open_connection(port, conn_o, 0, 0);
      model::open_connection(port, conn_y, 0, 0);
      b_delay_min[slice] = 120;
      b_delay_max[slice] = 120;
      old = model::create_command(slice, pick_slot(slice), conn_x, 1, 512, 0, 1, 1, 1);
      commands[old].write_error = 1;
      commands[old].completion_optional = 1;
      model::issue_command(old);
      model::append_h2c(conn_x, old, 0, 512, FAULT_NONE);
      other = model::create_command(slice, pick_slot(slice), conn_o, 1, 512, 0, 1, 1, 1);
      model::issue_command(other);
      model::append_h2c(conn_o, other, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);

      // the beats ahead of the load under the AW hold
      aw_ready_percent[slice] = 0;
      for (int beat = 0; beat < 12 + round; beat++) begin
        model::schedule_burst(port, beat % 2 == 0 ? conn_x : conn_o, 32, 32, 32);
      end
      drain(40, "case M11 hold");
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, 0, 1, 1, 1);
      model::issue_command(fresh);
      wait_command(fresh, 400, "case M11");
      wait_cycles(20);
      aw_ready_percent[slice] = 100;

      // the rest of both PDUs, then Y's own
      pair = {conn_x, conn_o};
      model::schedule_port(port, pair, ORDER_ROUND_ROBIN, 32, 32, 32, 32);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_idle(6000, "case M11");
      b_delay_min[slice] = 0;
      b_delay_max[slice] = 0;
    end
    clear_picks();
  endtask

  // P6: a header that fails its digest is held in the port's last stage while slice 0 holds its W
  // channel, beats of the three other cached connections fill the stages behind it, and a new
  // connection misses with the cache full. A first round measures how many beats the port takes
  // while the W channel is held, and the beats before the header sweep three counts below that.
  // Every round starts from reset, so the order of the opens places the failing connection in each
  // cache entry in turn.
  task automatic stalled_error_cases();
    int port;
    int conn_e;
    int cached[4];
    int place;
    int index;
    int held[2];
    int ahead;
    longint mark;
    int waited;
    for (int round = -2; round < 24; round++) begin
      port = (round + 2) % 2;
      place = round / 2 % 4;
      reset_pulse(8);
      wait_sweep();
      conn_e = pick_conn();
      model::open_connection(port, conn_e, 0, 1);
      for (int i = 0; i < 4; i++) begin
        cached[i] = pick_conn();
      end
      for (int i = 0; i < 4; i++) begin
        model::open_connection(port, cached[(i + 4 - place) % 4], (i + 4 - place) % 4 == 1, 1);
      end
      index = new_command(0, cached[0], 16, 512, -1);
      model::append_h2c(cached[0], index, 0, 8192, FAULT_NONE);
      index = model::create_command(3, pick_slot(3), cached[1], 1, 512, -1, 1, 1, 1);
      model::issue_command(index);
      model::append_h2c(cached[1], index, 0, 512, FAULT_HDGST);
      for (int i = 2; i < 4; i++) begin
        index = new_command(i - 1, cached[i], 1, 512, -1);
        model::append_h2c(cached[i], index, 0, 512, FAULT_NONE);
      end
      index = new_command(3, conn_e, 1, 512, -1);
      model::append_h2c(conn_e, index, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      for (int i = 2; i < 4; i++) begin
        model::schedule_burst(port, cached[i], 64, 64, 64);
      end
      drain(20, "case P6 cache");
      w_ready_percent[0] = 0;
      mark = rx_accepted[port];
      if (round < 0) begin
        model::schedule_burst(port, cached[0], 64 * 120, 64, 64);
        wait_cycles(250);
        held[port] = int'(rx_accepted[port] - mark);
      end else begin
        // the beats before the header, the header alone, the beats behind it and the new connection
        ahead = held[port] - 9 + round / 8;
        model::schedule_burst(port, cached[0], 64 * ahead, 64, 64);
        model::schedule_burst(port, cached[1], 28, 28, 28);
        model::schedule_burst(port, cached[0], 64, 64, 64);
        model::schedule_burst(port, cached[2], 16, 16, 16);
        model::schedule_burst(port, cached[3], 16, 16, 16);
        model::schedule_burst(port, cached[0], 64, 64, 64);
        model::schedule_burst(port, conn_e, 64, 64, 64);
        waited = 0;
        while (rx_accepted[port] < rx_scheduled[port] && waited < 250) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(30);
      end
      w_ready_percent[0] = 100;
      model::schedule_burst(port, conn_e, model::pending_bytes(conn_e), 64, 64);
      for (int i = 0; i < 4; i++) begin
        model::schedule_burst(port, cached[i], model::pending_bytes(cached[i]), 64, 64);
      end
      wait_idle(6000, "case P6");
    end
    model::read_counters(0);
    wait_idle(2000, "case P6 counters");
  endtask

  // M4: every block of a command written and answered before its last PDU's data digest arrives
  task automatic digest_cases();
    int slice;
    int conn_x;
    int index;
    for (int round = 0; round < 4; round++) begin
      slice = round;
      conn_x = pick_conn();
      model::open_connection(round % 2, conn_x, round / 2, 1);
      index = new_command(slice, conn_x, 2, 512, -1);
      model::append_h2c(conn_x, index, 0, 512, FAULT_NONE);
      model::append_h2c(conn_x, index, 512, 512, round % 2 == 1 ? FAULT_DDGST : FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(round % 2, conn_x, model::pending_bytes(conn_x) - 4 + round / 2, 64, 64);
      drain(150, "case M4 data");
      if (commands[index].written_count != commands[index].image.size() || commands[index].bursts_open != 0) begin
        $display("note: case M4 round %0d has %0d of %0d bytes written and %0d B responses open before the digest",
                 round, commands[index].written_count, commands[index].image.size(), commands[index].bursts_open);
      end
      model::schedule_burst(round % 2, conn_x, model::pending_bytes(conn_x), 64, 64);
      wait_idle(4000, "case M4");
    end
  endtask

  // PDUs of another type longer than 65,535 bytes, each followed by an H2CData PDU of its connection
  task automatic long_other_cases();
    int conn;
    int index;
    for (int port = 0; port < 2; port++) begin
      conn = pick_conn();
      model::open_connection(port, conn, 0, 0);
      index = new_command(2 * port + 1, conn, 1, 512, -1);
      model::append_other(conn, 8'h04, port == 0 ? 32'd65536 : 32'd140000);
      model::append_h2c(conn, index, 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn, model::pending_bytes(conn), 64, 64);
    end
    drain(40, "long other PDUs");
    model::read_counters(0);
    wait_idle(8000, "long other PDUs");
  endtask

  // P8: the headers of P7 naming an idle slot, or a slot whose command belongs to another connection
  task automatic bad_tag_cases();
    int idle_conns[8];
    int other_conns[8];
    int owner_conns[8];
    int owner_commands[8];
    int index;
    int port_conns[$];
    for (int i = 0; i < 8; i++) begin
      idle_conns[i] = pick_conn();
      other_conns[i] = pick_conn();
      owner_conns[i] = pick_conn();
      model::open_connection(i % 2, idle_conns[i], 1, i / 4);
      model::open_connection(i % 2, other_conns[i], 1, i / 4);
      model::open_connection(1 - i % 2, owner_conns[i], 0, 1);
      index = model::create_command(i / 2, pick_slot(i / 2), idle_conns[i], 1, 512, -1, 0, 0, 0);
      model::append_bad_header(idle_conns[i], index, 0, 512, FAULT_TTAG_HDGST);
      owner_commands[i] = new_command(i / 2, owner_conns[i], 1, 512, -1);
      model::append_bad_header(other_conns[i], owner_commands[i], 0, 512, FAULT_TTAG_HDGST);
      port_conns = {idle_conns[i], other_conns[i]};
      model::schedule_port(i % 2, port_conns, ORDER_RANDOM, 1, 64, 1, 64);
    end
    wait_idle(20000, "case P8 headers");

    for (int i = 0; i < 8; i++) begin
      model::append_h2c(owner_conns[i], owner_commands[i], 0, 512, FAULT_NONE);
      model::schedule_burst(1 - i % 2, owner_conns[i], model::pending_bytes(owner_conns[i]), 1, 64);
    end
    wait_idle(20000, "case P8 commands");
  endtask

  // sustained workload: each port alternates beat by beat between connections of two slices
  task automatic test_workload(int commands_per_slice, int pdu_bytes, int burst, bit digests, string prefix);
    int conns[4];
    int port_conns[$];
    int index;
    longint total;
    start_run(10);
    for (int s = 0; s < 4; s++) begin
      conns[s] = pick_conn();
      model::open_connection(s / 2, conns[s], digests, digests);
    end
    total = 0;
    for (int k = 0; k < commands_per_slice; k++) begin
      for (int s = 0; s < 4; s++) begin
        index = model::create_command(s, pick_slot(s), conns[s], pdu_bytes / 512, 512, 0, 1, 1, 1);
        model::issue_command(index);
        model::append_h2c(conns[s], index, 0, pdu_bytes, FAULT_NONE);
        total += longint'(commands[index].image.size());
      end
    end
    wait_sweep();
    run_start = longint'(cycle);
    for (int port = 0; port < 2; port++) begin
      port_conns = {conns[2 * port], conns[2 * port + 1]};
      model::schedule_port(port, port_conns, ORDER_ROUND_ROBIN, burst, burst, 64, 64);
    end
    set_window(total);
    wait_idle(200000, "workload");
    model::read_counters(0);
    wait_idle(2000, "workload counters");
    window_cycles = measure_high_cycle - measure_low_cycle;
    if (measure_low_cycle >= 0 && window_cycles > 0) begin
      print_ratio({prefix, "rx_bytes_per_cycle"}, rx_window_bytes, window_cycles);
    end
    report_window({prefix, "write_bytes_per_cycle"});
    if (prefix == "") begin
      $display("FIGURE slice_bytes %0d", SLICE_BYTES);
    end
    $display("FIGURE %swrite_ratio %0.4f", prefix, real'(measure_high_seen - measure_low_seen) /
             real'(window_cycles) / real'(4 * SLICE_BYTES));
  endtask

  // traffic of a few commands on every slice, used around resets and backpressure
  function automatic void mixed_traffic(int conns_per_port, int commands_per_conn, int max_blocks,
                                        int pdu_low, int pdu_high, bit move_ports);
    int conns[2][$];
    int conn;
    int index;
    int blocks;
    int block_size;
    int port;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < conns_per_port; i++) begin
        conn = pick_conn();
        conns[p].push_back(conn);
        open_random(p, conn, 70);
      end
    end
    for (int k = 0; k < commands_per_conn; k++) begin
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < conns[p].size(); i++) begin
          block_size = model::random_percent(STREAM_TEST, 20) ? 4096 : 512;
          blocks = model::random_range(STREAM_TEST, 1, block_size == 4096 ? 1 : max_blocks);
          index = new_command(model::random_range(STREAM_TEST, 0, 3), conns[p][i], blocks, block_size, -1);
          model::append_command(conns[p][i], index, pdu_low, pdu_high);
        end
      end
      for (int p = 0; p < 2; p++) begin
        port = p;
        if (move_ports && k % 2 == 1) begin
          port = 1 - p;
        end
        model::schedule_port(port, conns[p], ORDER_RANDOM, 1, 400, 1, 64);
      end
    end
  endfunction

  // every slice held by wready with beats of two slots in its pipeline and input stage, reset, and the
  // same slots and connections used again after the sweep
  task automatic reset_held_slices();
    int conns[4][2];
    int slots[4][2];
    int index;
    int port_conns[2][$];
    int quiet;
    int waited;
    for (int round = 0; round < 2; round++) begin
      wait_sweep();
      phase_name = "held reset fill";
      for (int p = 0; p < 4; p++) begin
        aw_ready_percent[p] = 100;
        w_ready_percent[p] = 100;
        b_delay_max[p] = 0;
      end
      port_conns[0].delete();
      port_conns[1].delete();
      for (int slice = 0; slice < 4; slice++) begin
        for (int k = 0; k < 2; k++) begin
          conns[slice][k] = pick_conn();
          model::open_connection((slice + round) % 2, conns[slice][k], 0, 1);
          index = new_command(slice, conns[slice][k], 16, 512, -1);
          slots[slice][k] = commands[index].slot;
          model::append_h2c(conns[slice][k], index, 0, 8192, FAULT_NONE);
          port_conns[(slice + round) % 2].push_back(conns[slice][k]);
        end
      end
      drain(COMMAND_LEAD + 8, "held reset loads");
      for (int p = 0; p < 4; p++) begin
        w_ready_percent[p] = 0;
      end
      for (int p = 0; p < 2; p++) begin
        model::schedule_port(p, port_conns[p], ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      end

      // both ports stopped, so every slice's input stage is full
      quiet = 0;
      waited = 0;
      while (quiet < 50 && waited < 4000) begin
        @(posedge clk);
        waited++;
        quiet = (rx0_valid && !rx0_ready && rx1_valid && !rx1_ready) ? quiet + 1 : 0;
      end
      if (quiet < 50) begin
        model::fail($sformatf("held reset: the input ports did not stop within %0d cycles with every wready low", waited));
      end
      reset_pulse(8);
      for (int p = 0; p < 4; p++) begin
        w_ready_percent[p] = 100;
      end

      // the same slots and connections after the sweep
      wait_sweep();
      phase_name = "held reset after sweep";
      port_conns[0].delete();
      port_conns[1].delete();
      for (int slice = 0; slice < 4; slice++) begin
        for (int k = 0; k < 2; k++) begin
          conn_used[conns[slice][k]] = 1;
          slot_used[slice * 256 + slots[slice][k]] = 1;
          model::open_connection((slice + round + 1) % 2, conns[slice][k], 0, 1);
          index = model::create_command(slice, slots[slice][k], conns[slice][k], 2, 512, -1, 1, 1, 1);
          model::issue_command(index);
          model::append_h2c(conns[slice][k], index, 0, 1024, FAULT_NONE);
          port_conns[(slice + round + 1) % 2].push_back(conns[slice][k]);
        end
      end
      for (int p = 0; p < 2; p++) begin
        model::schedule_port(p, port_conns[p], ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      end
      wait_idle(8000, "held reset");
      model::read_counters(round);
      wait_idle(2000, "held reset counters");
    end
  endtask

  // reset in mid-traffic at several phases
  task automatic test_resets();
    int port;
    start_run(8);
    mixed_traffic(2, 2, 4, 100, 1500, 0);
    for (int round = 0; round < 4; round++) begin
      wait_sweep();
      if (round == 3) begin
        break;
      end
      port = model::random_range(STREAM_TEST, 0, 3);
      case (round)
        0: begin
          wait_cycles(model::random_range(STREAM_TEST, 20, 400));
        end
        1: begin
          for (int waited = 0; waited < 3000 && !(wvalid[port] && !wlast[port]); waited++) begin
            @(posedge clk);
          end
          wait_cycles(model::random_range(STREAM_TEST, 0, 6));
        end
        default: begin
          while (!(cmd_valid || rx0_valid) && !model::stimulus_empty()) begin
            @(posedge clk);
          end
          wait_cycles(model::random_range(STREAM_TEST, 1, 3));
        end
      endcase
      reset_pulse(8);
      rx_gap_percent[0] = model::random_range(STREAM_TEST, 0, 30);
      rx_gap_percent[1] = model::random_range(STREAM_TEST, 0, 30);
      for (int p = 0; p < 4; p++) begin
        b_delay_max[p] = model::random_range(STREAM_TEST, 0, 12);
        w_ready_percent[p] = model::random_range(STREAM_TEST, 60, 100);
      end
      mixed_traffic(2, 2, 4, 100, 1500, 0);
    end

    // six resets that fall while some slice has awvalid or wvalid high, AXI ready in 70% of cycles
    for (int round = 0; round < 6; round++) begin
      wait_sweep();
      phase_name = "resets with valids high";
      for (int p = 0; p < 4; p++) begin
        aw_ready_percent[p] = 70;
        w_ready_percent[p] = 70;
        b_delay_max[p] = 0;
      end
      rx_gap_percent[0] = 0;
      rx_gap_percent[1] = 0;
      mixed_traffic(2, 2, 4, 100, 1500, 0);
      wait_cycles(model::random_range(STREAM_TEST, 40, 400));
      for (int waited = 0; waited < 3000; waited++) begin
        @(negedge clk);
        if (awvalid[0] || awvalid[1] || awvalid[2] || awvalid[3] || wvalid[0] || wvalid[1] || wvalid[2] ||
            wvalid[3]) begin
          break;
        end
      end
      reset_now(8);
    end
    reset_held_slices();
    for (int p = 0; p < 4; p++) begin
      aw_ready_percent[p] = 100;
      w_ready_percent[p] = 100;
    end
    mixed_traffic(2, 2, 4, 100, 1500, 0);
    wait_idle(60000, "resets");
    model::read_counters(1);
    wait_idle(2000, "resets counters");
  endtask

  // alarm raised at random phases of the AXI bursts
  task automatic test_alarm();
    int conns[4];
    int port_conns[$];
    int index;
    int port;
    int beats;
    int slice;
    start_run(10);
    for (int s = 0; s < 4; s++) begin
      conns[s] = pick_conn();
      model::open_connection(s / 2, conns[s], 1, 1);
    end
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < 4; s++) begin
        index = new_command(s, conns[s], 12, 512, -1);
        model::append_command(conns[s], index, 1000, 4000);
      end
    end
    wait_sweep();
    run_start = longint'(cycle);
    for (int p = 0; p < 2; p++) begin
      port_conns = {conns[2 * p], conns[2 * p + 1]};
      model::schedule_port(p, port_conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
    end
    for (int p = 0; p < 4; p++) begin
      b_delay_max[p] = 6;
    end
    for (int event_index = 0; event_index < 8; event_index++) begin
      wait_cycles(model::random_range(STREAM_TEST, 10, 120));
      port = model::random_range(STREAM_TEST, 0, 3);
      beats = model::random_range(STREAM_TEST, 0, 3);
      for (int wait_count = 0; wait_count < 200 && !(wvalid[port] && wready[port]); wait_count++) begin
        @(posedge clk);
      end
      wait_cycles(beats);
      alarm_request = 1;
      wait_cycles(5);
      if (event_index % 2 == 0) begin
        slice = model::random_range(STREAM_TEST, 0, 3);
        index = new_command(slice, pick_conn(), 1, 512, -1);
      end
      wait_cycles(model::random_range(STREAM_TEST, 8, 40));
      alarm_request = 0;
      model_alarm_seen = 1;
    end
    wait_idle(60000, "alarm");
    if (command_in_stall == 0) begin
      model::fail("no command beat was accepted during an alarm stall");
    end
    model::read_register(0, REG_ALARM);
    model::write_register(0, REG_ALARM, 32'h2, 0);
    model::read_register(0, REG_ALARM);
    model::read_counters(1);
    wait_idle(2000, "alarm register");
    $display("FIGURE alarm_cycles %0d", alarm_cycles_worst);
    if (alarm_cycles_worst > 3) begin
      model::fail($sformatf("alarm stall took %0d cycles", alarm_cycles_worst));
    end
  endtask

  // digests and connection errors
  task automatic test_digests();
    int conn_a;
    int conn_b;
    int conn_c;
    int conn_d;
    int conn_e;
    int filler;
    int index_a;
    int index_b;
    int index_c;
    int index_d;
    int index_f;
    int faults[$];
    int fault_conns[$];
    int fault_commands[$];
    int tag_conns[4];
    int tag_commands[4];
    int index;
    int port_conns[$];
    logic [7:0] kind;
    start_run(10);
    conn_a = pick_conn();
    conn_b = pick_conn();
    conn_c = pick_conn();
    conn_d = pick_conn();
    filler = pick_conn();
    model::open_connection(0, conn_a, 1, 1);
    model::open_connection(0, conn_b, 0, 1);
    model::open_connection(1, conn_c, 1, 1);
    model::open_connection(1, conn_d, 1, 0);
    model::open_connection(1, filler, 0, 0);
    wait_sweep();
    run_start = longint'(cycle);

    // bad header digest on a second PDU whose header is split after its DATAO
    index_a = new_command(0, conn_a, 4, 512, -1);
    model::append_h2c(conn_a, index_a, 0, 1024, FAULT_NONE);
    model::append_h2c(conn_a, index_a, 1024, 1024, FAULT_HDGST);

    // bad data digest on the first of two PDUs
    index_b = new_command(1, conn_b, 4, 512, -1);
    model::append_h2c(conn_b, index_b, 0, 1024, FAULT_DDGST);
    model::append_h2c(conn_b, index_b, 1024, 1024, FAULT_NONE);
    model::schedule_burst(0, conn_a, 28 + 1024 + 4 + model::random_range(STREAM_TEST, 16, 26), 1, 64);
    model::schedule_burst(0, conn_b, model::random_range(STREAM_TEST, 1, 300), 1, 64);
    port_conns = {conn_a, conn_b};
    model::schedule_port(0, port_conns, ORDER_RANDOM, 1, 300, 1, 64);

    // data digest after a switch to another connection, good and bad
    index_f = new_command(3, filler, 8, 512, -1);
    model::append_command(filler, index_f, 200, 900);
    for (int pass = 0; pass < 2; pass++) begin
      index_c = new_command(2, conn_c, 1, 512, -1);
      model::append_h2c(conn_c, index_c, 0, 512, pass == 1 ? FAULT_DDGST : FAULT_NONE);
      model::schedule_burst(1, conn_c, 28 + 512 - model::random_range(STREAM_TEST, 0, 40), 64, 64);
      model::schedule_burst(1, filler, model::random_range(STREAM_TEST, 60, 300), 1, 64);
      model::schedule_burst(1, conn_c, model::pending_bytes(conn_c) - model::random_range(STREAM_TEST, 1, 3), 64, 64);
      model::schedule_burst(1, filler, model::random_range(STREAM_TEST, 60, 300), 1, 64);
      model::schedule_burst(1, conn_c, model::pending_bytes(conn_c), 64, 64);
    end

    // connection closed in the middle of a PDU
    index_d = new_command(3, conn_d, 6, 512, -1);
    model::append_h2c(conn_d, index_d, 0, 2048, FAULT_NONE);
    model::schedule_burst(1, conn_d, 28 + model::random_range(STREAM_TEST, 100, 1900), 1, 64);
    model::schedule_burst(1, filler, model::random_range(STREAM_TEST, 60, 300), 1, 64);
    model::close_connection(1, conn_d);
    model::schedule_burst(1, conn_d, model::pending_bytes(conn_d), 64, 64);
    model::schedule_burst(1, filler, model::pending_bytes(filler), 1, 64);
    wait_idle(20000, "digests first pass");

    // the aborted commands again after reopening
    model::open_connection(0, conn_a, 1, 1);
    index_a = new_command(0, conn_a, 4, 512, -1);
    model::append_command(conn_a, index_a, 300, 1200);
    model::schedule_burst(0, conn_a, model::pending_bytes(conn_a), 1, 64);
    model::open_connection(1, conn_d, 1, 0);
    index_d = new_command(3, conn_d, 6, 512, -1);
    model::append_command(conn_d, index_d, 300, 1200);
    model::schedule_burst(1, conn_d, model::pending_bytes(conn_d), 1, 64);
    wait_idle(20000, "digests second pass");

    // the split header with a bad digest on both ports and every slice
    for (int i = 0; i < 4; i++) begin
      conn_e = pick_conn();
      model::open_connection(i % 2, conn_e, 1, i / 2);
      index = new_command(i, conn_e, 4, 512, -1);
      model::append_h2c(conn_e, index, 0, 1024, FAULT_NONE);
      model::append_h2c(conn_e, index, 1024, 1024, FAULT_HDGST);
      model::schedule_burst(i % 2, conn_e, 28 + 1024 + (i / 2) * 4 + model::random_range(STREAM_TEST, 13, 27), 1, 64);
      model::schedule_burst(i % 2, conn_e, model::pending_bytes(conn_e), 1, 64);
    end
    wait_idle(20000, "split header digests");

    // P7: a TTAG above the slots with a bad header digest, whose low ten bits name a waiting command
    for (int i = 0; i < 4; i++) begin
      tag_conns[i] = pick_conn();
      model::open_connection(i % 2, tag_conns[i], 1, i / 2);
      tag_commands[i] = new_command(i, tag_conns[i], 1, 512, -1);
      model::append_bad_header(tag_conns[i], tag_commands[i], 0, 512, FAULT_TTAG_HDGST);
      model::schedule_burst(i % 2, tag_conns[i], model::pending_bytes(tag_conns[i]), 1, 64);
    end
    wait_idle(20000, "case P7 headers");
    for (int i = 0; i < 4; i++) begin
      model::open_connection(i % 2, tag_conns[i], 1, i / 2);
      model::append_h2c(tag_conns[i], tag_commands[i], 0, 512, FAULT_NONE);
      model::schedule_burst(i % 2, tag_conns[i], model::pending_bytes(tag_conns[i]), 1, 64);
    end
    wait_idle(20000, "case P7 commands");
    bad_tag_cases();

    // a failed header with beats of its own and of another connection right behind it
    for (int round = 0; round < 16; round++) begin
      conn_e = pick_conn();
      conn_a = pick_conn();
      model::open_connection(round % 2, conn_e, round % 3 == 0, 1);
      model::open_connection(round % 2, conn_a, round % 4 == 1, 1);
      index = model::create_command(round % 4, pick_slot(round % 4), conn_e, 1, 512, -1, 0, 0, 0);
      model::append_other(conn_e, 8'h04, 32'(model::random_range(STREAM_TEST, 8, 120)));
      model::append_bad_header(conn_e, index, 0, 512, round % 3 == 0 ? FAULT_HDGST : FAULT_HLEN);
      index_a = new_command(round % 4, conn_a, 2, 512, -1);
      model::append_h2c(conn_a, index_a, 0, 1024, FAULT_NONE);
      port_conns = {conn_e, conn_a};
      model::schedule_port(round % 2, port_conns, round / 2 % 2 == 0 ? ORDER_ROUND_ROBIN : ORDER_RANDOM, 8, 64, 8,
                           64);
    end
    wait_idle(20000, "failed header neighbours");

    // header rule faults, each on a command in progress
    faults = {FAULT_FLAGS, FAULT_HLEN, FAULT_PDO, FAULT_PLEN, FAULT_DATAL, FAULT_HDGST};
    foreach (faults[i]) begin
      fault_conns.push_back(pick_conn());
      model::open_connection(i % 2, fault_conns[i], i % 3 != 1, i % 2 == 0);
      fault_commands.push_back(new_command(i % 4, fault_conns[i], 2, 512, -1));
      model::append_h2c(fault_conns[i], fault_commands[i], 0, 512, FAULT_NONE);
      model::append_bad_header(fault_conns[i], fault_commands[i], 512, 512, faults[i]);
      model::append_other(fault_conns[i], 8'h04, 32'(model::random_range(STREAM_TEST, 8, 100)));
    end
    for (int p = 0; p < 2; p++) begin
      port_conns.delete();
      foreach (faults[i]) begin
        if (i % 2 == p) begin
          port_conns.push_back(fault_conns[i]);
        end
      end
      model::schedule_port(p, port_conns, ORDER_RANDOM, 1, 200, 1, 64);
    end
    wait_idle(20000, "header faults");
    foreach (faults[i]) begin
      model::open_connection(i % 2, fault_conns[i], i % 3 != 1, i % 2 == 0);
      index = commands[fault_commands[i]].slot;
      fault_commands[i] = model::create_command(i % 4, index, fault_conns[i], 2, 512, -1, 1, 1, 1);
      model::issue_command(fault_commands[i]);
      kind = 8'(model::random_range(STREAM_TEST, 0, 5));
      model::append_other(fault_conns[i], kind, 32'(model::random_range(STREAM_TEST, 8, 64)));
      model::append_h2c(fault_conns[i], fault_commands[i], 0, 1024, FAULT_NONE);
      model::append_other(fault_conns[i], 8'h07, 32'd5);
      model::append_bad_header(fault_conns[i], fault_commands[i], 1024, 64, FAULT_NONE);
    end
    for (int p = 0; p < 2; p++) begin
      port_conns.delete();
      foreach (faults[i]) begin
        if (i % 2 == p) begin
          port_conns.push_back(fault_conns[i]);
        end
      end
      model::schedule_port(p, port_conns, ORDER_RANDOM, 1, 200, 1, 64);
    end

    // bad byte counts, and a connection never opened
    model::push_bad_beat(0, conn_b, 0);
    model::push_bad_beat(1, filler, model::random_range(STREAM_TEST, 65, 127));
    conn_a = pick_conn();
    index_a = new_command(2, conn_a, 1, 512, -1);
    model::append_h2c(conn_a, index_a, 0, 512, FAULT_NONE);
    model::schedule_burst(0, conn_a, model::pending_bytes(conn_a), 1, 64);
    wait_idle(20000, "closed beats");
    digest_cases();
    long_other_cases();

    // enough connection errors and other PDUs to set bit 4 and bit 5 of their counters
    for (int i = 0; i < 36; i++) begin
      conn_b = pick_conn();
      model::open_connection(i % 2, conn_b, i % 3 == 0, i % 2 == 1);
      index = model::create_command(i % 4, pick_slot(i % 4), conn_b, 1, 512, -1, 0, 0, 0);
      model::append_other(conn_b, 8'h04, 32'(model::random_range(STREAM_TEST, 8, 40)));
      model::append_bad_header(conn_b, index, 0, 512, i % 2 == 0 ? FAULT_HLEN : FAULT_PDO);
      model::schedule_burst(i % 2, conn_b, model::pending_bytes(conn_b), 1, 64);
    end
    wait_idle(20000, "many connection errors");
    model::read_counters(0);
    wait_idle(2000, "digest counters");
    stalled_error_cases();
  endtask

  // headers split everywhere, many partial headers at once, and short PDUs
  task automatic test_headers();
    int conn_a;
    int conn_b;
    int index_a;
    int index_b;
    int pdu_start;
    int conns[2][$];
    int wave[2][$];
    int index;
    int conn;
    int slice;
    int slot;
    int short_conns[4];
    int port_conns[$];
    int hop_conns[$];
    int pick;
    logic [7:0] kind;
    int port;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    early_header_cases();

    // a header split at every byte with another connection in between
    for (int p = 0; p < 2; p++) begin
      conn_a = pick_conn();
      conn_b = pick_conn();
      model::open_connection(p, conn_a, p == 0, 1);
      model::open_connection(p, conn_b, 1, 0);
      index_a = new_command(2 * p, conn_a, 4, 512, -1);
      index_b = new_command(2 * p + 1, conn_b, 8, 512, -1);
      model::append_command(conn_b, index_b, 30, 200);
      for (int split = 0; split < 28; split++) begin
        model::append_h2c(conn_a, index_a, split * 64, 64, FAULT_NONE);
        pdu_start = model::pending_bytes(conn_a) - (64 + (p == 0 ? 28 : 24) + 4);
        model::schedule_burst(p, conn_a, pdu_start + (split % (p == 0 ? 28 : 24)), 64, 64);
        model::schedule_burst(p, conn_b, model::random_range(STREAM_TEST, 1, 100), 1, 64);
      end
      model::append_h2c(conn_a, index_a, 28 * 64, 4 * 512 - 28 * 64, FAULT_NONE);
      port_conns = {conn_a, conn_b};
      model::schedule_port(p, port_conns, ORDER_RANDOM, 1, 100, 1, 64);
    end
    wait_idle(20000, "split headers");

    // 512 connections per port with partial headers held at once
    for (int i = 0; i < CONN_COUNT; i++) begin
      conn_used[i] = 0;
    end
    for (int i = 0; i < SLOT_KEYS; i++) begin
      slot_used[i] = 0;
    end
    for (int i = 0; i < CONN_COUNT; i++) begin
      conn = pick_conn();
      conns[i % 2].push_back(conn);
    end
    for (int w = 0; w < 4; w++) begin
      for (int p = 0; p < 2; p++) begin
        wave[p].delete();
        for (int i = 0; i < 128; i++) begin
          conn = conns[p][w * 128 + i];
          wave[p].push_back(conn);
          open_random(p, conn, 50);
          slice = (w * 256 + i * 2 + p) % 4;
          slot = (w * 256 + i * 2 + p) / 4;
          slot_used[slice * 256 + slot] = 1;
          index = model::create_command(slice, slot, conn, 1, 512, -1, 1, 1, 1);
          model::issue_command(index);
          if (model::random_percent(STREAM_TEST, 30)) begin
            kind = 8'(model::random_range(STREAM_TEST, 0, 5));
            model::append_other(conn, kind, 32'(model::random_range(STREAM_TEST, 8, 120)));
          end
          if (model::random_percent(STREAM_TEST, 20)) begin
            model::append_h2c(conn, index, 0, model::random_range(STREAM_TEST, 1, 200), FAULT_TTAG);
          end
          model::append_h2c(conn, index, 0, 512, FAULT_NONE);
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < wave[p].size(); i++) begin
          model::schedule_burst(p, wave[p][i], model::random_range(STREAM_TEST, 1, 27), 64, 64);
        end
        model::schedule_port(p, wave[p], ORDER_RANDOM, 20, 300, 1, 64);
      end
    end
    wait_idle(80000, "many connections");

    // connections that change port at every burst
    for (int i = 0; i < CONN_COUNT; i++) begin
      conn_used[i] = 0;
    end
    hop_conns.delete();
    for (int i = 0; i < 12; i++) begin
      conn = pick_conn();
      hop_conns.push_back(conn);
      open_random(i % 2, conn, 50);
      index = model::create_command(i % 4, 200 + i, conn, 4, 512, -1, 1, 1, 1);
      model::issue_command(index);
      model::append_command(conn, index, 100, 600);
    end
    while (hop_conns.size() > 0) begin
      pick = model::random_range(STREAM_TEST, 0, hop_conns.size() - 1);
      port = model::random_range(STREAM_TEST, 0, 1);
      model::schedule_burst(port, hop_conns[pick], model::random_range(STREAM_TEST, 1, 300), 1, 64);
      if (model::pending_bytes(hop_conns[pick]) == 0) begin
        hop_conns.delete(pick);
      end
    end
    wait_idle(40000, "port changes");

    // back-to-back 28-byte PDUs from every starting byte of a beat
    for (int i = 0; i < CONN_COUNT; i++) begin
      conn_used[i] = 0;
    end
    for (int j = 0; j < 4; j++) begin
      short_conns[j] = pick_conn();
      model::open_connection(j % 2, short_conns[j], 0, 0);
      if (j > 0) begin
        model::append_other(short_conns[j], 8'h05, 32'(8 + j));
      end
      slot_used[j * 256 + 255] = 1;
      index = model::create_command(j, 255, short_conns[j], 1, 512, -1, 1, 1, 1);
      model::issue_command(index);
      for (int k = 0; k < 128; k++) begin
        model::append_h2c(short_conns[j], index, 4 * k, 4, FAULT_NONE);
      end
    end
    for (int j = 0; j < 2; j++) begin
      for (int k = 0; k < 48; k++) begin
        model::append_other(short_conns[j], 8'(model::random_range(STREAM_TEST, 0, 5)), 32'd8);
      end
    end
    for (int p = 0; p < 2; p++) begin
      port_conns = {short_conns[p], short_conns[p + 2]};
      model::schedule_port(p, port_conns, ORDER_ROUND_ROBIN, 64 * 8, 64 * 8, 64, 64);
    end
    wait_idle(20000, "short PDUs");
    parser_cases();
    for (int gap = 1; gap <= 7; gap++) begin
      $display("FIGURE case_hop_gap%0d %0d", gap, hop_gaps[gap]);
    end
    model::read_counters(1);
    wait_idle(2000, "header counters");
  endtask

  // transfer tags, offsets and ending codes
  task automatic test_tags();
    int conns[8];
    int index[8];
    int big;
    int port_conns[2][$];
    int reused;
    int key;
    int conn_late;
    int index_late;
    int wrong_offset;
    start_run(10);
    for (int i = 0; i < 8; i++) begin
      conns[i] = pick_conn();
      open_random(i % 2, conns[i], 50);
      port_conns[i % 2].push_back(conns[i]);
    end
    wait_sweep();
    run_start = longint'(cycle);

    // 256 KB on slice 3 while the other cases run on slices 0 to 2
    big = new_command(3, conns[7], 512, 512, -1);
    model::append_command(conns[7], big, 8000, 65024);

    // bad transfer tag, then the command's PDUs
    index[0] = new_command(0, conns[0], 3, 512, -1);
    model::append_h2c(conns[0], index[0], 0, 700, FAULT_TTAG);
    model::append_command(conns[0], index[0], 300, 900);

    // repeated and skipped data offsets
    index[1] = new_command(1, conns[1], 4, 512, -1);
    model::append_h2c(conns[1], index[1], 0, 1024, FAULT_NONE);
    model::append_h2c(conns[1], index[1], 0, 1024, FAULT_NONE);
    index[2] = new_command(2, conns[2], 4, 512, -1);
    model::append_h2c(conns[2], index[2], 0, 1024, FAULT_NONE);
    model::append_h2c(conns[2], index[2], 1536, 512, FAULT_NONE);

    // 8 KB in two PDUs
    index[3] = new_command(0, conns[3], 2, 4096, -1);
    model::append_h2c(conns[3], index[3], 0, 4096, FAULT_NONE);
    model::append_h2c(conns[3], index[3], 4096, 4096, FAULT_NONE);

    // payload beyond the last block
    index[4] = new_command(1, conns[4], 2, 512, -1);
    model::append_h2c(conns[4], index[4], 0, 1024 + model::random_range(STREAM_TEST, 1, 300), FAULT_NONE);

    // a write answered with an error response
    index[5] = model::create_command(2, pick_slot(2), conns[5], 6, 512, -1, 1, 0, 1);
    commands[index[5]].write_error = 1;
    model::issue_command(index[5]);
    model::append_command(conns[5], index[5], 512, 1024);

    // a PDU for a slot with no command
    index[6] = model::create_command(0, pick_slot(0), conns[6], 1, 512, -1, 0, 0, 0);
    model::append_h2c(conns[6], index[6], 0, 512, FAULT_NONE);
    reused = new_command(1, conns[6], 2, 4096, -1);
    model::append_command(conns[6], reused, 100, 3000);

    for (int p = 0; p < 2; p++) begin
      model::schedule_port(p, port_conns[p], ORDER_RANDOM, 1, 1500, 1, 64);
    end
    wait_idle(60000, "tags");

    // a late PDU of the first connection after its slot is reloaded for another
    key = command_key(reused);
    conn_late = pick_conn();
    model::open_connection(0, conn_late, 1, 1);
    index_late = model::create_command(1, commands[reused].slot, conn_late, 3, 512, -1, 1, 1, 1);
    model::issue_command(index_late);
    model::append_h2c(conn_late, index_late, 0, 512, FAULT_NONE);
    model::schedule_burst(0, conn_late, model::pending_bytes(conn_late), 1, 64);
    model::append_h2c(conns[6], reused, 0, 2048, FAULT_NONE);
    model::schedule_burst(0, conns[6], model::pending_bytes(conns[6]), 1, 64);
    model::append_h2c(conn_late, index_late, 512, 1024, FAULT_NONE);
    model::schedule_burst(0, conn_late, model::pending_bytes(conn_late), 1, 64);
    if (key != command_key(index_late)) begin
      model::fail("bench slot reuse");
    end
    wait_idle(20000, "reloaded slot");
    tag_cases();
    reload_behind_errors();
    error_sweep();
    reload_sweep();
    burst_shape();
    stale_burst_cases();

    // a data offset that is wrong in one byte only, for every byte on every slice
    for (int slice = 0; slice < 4; slice++) begin
      conn_late = pick_conn();
      model::open_connection(slice % 2, conn_late, slice / 2, 1);
      for (int lane = 0; lane < 4; lane++) begin
        index_late = new_command(slice, conn_late, 1, 512, -1);
        wrong_offset = 1 << (8 * lane + model::random_range(STREAM_TEST, 0, lane == 3 ? 6 : 7));
        model::append_h2c(conn_late, index_late, wrong_offset, 256, FAULT_NONE);
      end
      model::schedule_burst(slice % 2, conn_late, model::pending_bytes(conn_late), 1, 64);
    end
    wait_idle(8000, "offset bytes");

    // payload beyond the last block in a second PDU that starts 8 or 24 bytes before the block's end,
    // with the buffer at every byte of a 32-byte beat
    for (int slice = 0; slice < 4; slice++) begin
      conns[slice] = pick_conn();
      model::open_connection(slice % 2, conns[slice], slice / 2, slice % 2);
    end
    for (int lane = 0; lane < 32; lane++) begin
      for (int tail = 8; tail <= 24; tail += 16) begin
        index_late = new_command(lane % 4, conns[lane % 4], 1, 512, lane + 32 * model::random_range(STREAM_TEST, 0, 120));
        model::append_h2c(conns[lane % 4], index_late, 0, 512 - tail, FAULT_NONE);
        model::append_h2c(conns[lane % 4], index_late, 512 - tail, tail + 40, FAULT_NONE);
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      model::schedule_burst(slice % 2, conns[slice], model::pending_bytes(conns[slice]), 1, 64);
    end
    wait_idle(8000, "excess at every lane");
    model::read_counters(0);
    wait_idle(2000, "tag counters");
  endtask

  // slot switches, loads into active slots, and command beat order
  task automatic test_slots();
    int conns[8];
    int index;
    int first;
    int second;
    int slot;
    int other[2];
    int port_conns[2][$];
    int conn_x;
    int conn_y;
    start_run(10);
    for (int i = 0; i < 8; i++) begin
      conns[i] = pick_conn();
      open_random(i % 2, conns[i], 50);
      port_conns[i % 2].push_back(conns[i]);
    end
    wait_sweep();
    run_start = longint'(cycle);
    replaced_pdu_cases();

    // every slice switches slot at random offsets inside its blocks
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 2; k++) begin
        index = new_command((i + k) % 4, conns[i], model::random_range(STREAM_TEST, 2, 4), 512, -1);
        model::append_command(conns[i], index, 40, 700);
      end
    end
    for (int p = 0; p < 2; p++) begin
      model::schedule_port(p, port_conns[p], ORDER_RANDOM, 1, 160, 1, 64);
    end
    wait_idle(40000, "slot switches");

    // a load into the slot that was active last, followed at once by its PDU
    for (int round = 0; round < 6; round++) begin
      conn_x = conns[round % 8];
      first = new_command(round % 4, conn_x, 1, 512, -1);
      model::append_h2c(conn_x, first, 0, 512, FAULT_NONE);
      model::schedule_burst(round % 2, conn_x, model::pending_bytes(conn_x), 64, 64);
      wait_idle(4000, "active slot first");
      second = model::create_command(round % 4, commands[first].slot, conn_x, 2, 512, -1, 1, 1, 1);
      model::issue_command(second);
      model::append_command(conn_x, second, 300, 1024);
      model::schedule_burst(round % 2, conn_x, model::pending_bytes(conn_x), 1, 64);
      wait_idle(4000, "active slot second");
    end

    // a load racing the eviction of its slot by two other slots
    for (int round = 0; round < 6; round++) begin
      conn_x = conns[2 * (round % 4)];
      conn_y = conns[2 * (round % 4) + 1];
      first = new_command(round % 4, conn_x, 1, 512, -1);
      model::append_h2c(conn_x, first, 0, 512, FAULT_NONE);
      model::schedule_burst(0, conn_x, model::pending_bytes(conn_x), 64, 64);
      wait_idle(4000, "race first");
      other[0] = new_command(round % 4, conn_y, 2, 512, -1);
      other[1] = new_command(round % 4, conn_y, 2, 512, -1);
      model::append_h2c(conn_y, other[0], 0, 1024, FAULT_NONE);
      model::append_h2c(conn_y, other[1], 0, 1024, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 4);
      model::schedule_burst(1, conn_y, model::pending_bytes(conn_y), 1, 64);
      wait_cycles(model::random_range(STREAM_TEST, 0, 40));
      second = model::create_command(round % 4, commands[first].slot, conn_x, 1, 512, -1, 1, 1, 1);
      model::issue_command(second);
      model::append_h2c(conn_x, second, 0, 512, FAULT_NONE);
      model::schedule_burst(0, conn_x, model::pending_bytes(conn_x), 1, 64);
      wait_idle(6000, "race second");
    end

    // a command replaced before it completed, then replaced while its PDU streams
    conn_x = conns[0];
    conn_y = conns[3];
    first = new_command(2, conn_x, 4, 512, -1);
    model::append_h2c(conn_x, first, 0, 1024, FAULT_NONE);
    model::schedule_burst(0, conn_x, model::pending_bytes(conn_x), 1, 64);
    wait_idle(4000, "replace first");
    second = model::create_command(2, commands[first].slot, conn_y, 2, 512, -1, 1, 1, 1);
    model::issue_command(second);
    model::append_command(conn_y, second, 200, 600);
    model::schedule_burst(1, conn_y, model::pending_bytes(conn_y), 1, 64);
    wait_idle(4000, "replace second");
    first = new_command(3, conn_x, 8, 512, -1);
    model::append_h2c(conn_x, first, 0, 4096, FAULT_NONE);
    commands[first].completion_optional = 1;
    model::schedule_burst(0, conn_x, model::pending_bytes(conn_x), 64, 64);
    wait_cycles(model::random_range(STREAM_TEST, 20, 60));
    second = model::create_command(3, commands[first].slot, conn_y, 2, 512, -1, 1, 1, 1);
    model::issue_command(second);
    wait_cycles(COMMAND_LEAD + 90);
    model::append_command(conn_y, second, 200, 600);
    model::schedule_burst(1, conn_y, model::pending_bytes(conn_y), 1, 64);
    wait_idle(8000, "replace race");

    // command beats out of order
    slot = pick_slot(1);
    model::push_command_beat(model::command_beat_b(1, slot, 0), -1, 1);
    model::expect_completion(256 + slot, -1, 0, 1 << CODE_COMMAND_ERROR, 0, 0, 0);
    index = model::create_command(1, pick_slot(1), conns[1], 1, 512, -1, 1, 1, 1);
    slot = pick_slot(1);
    model::push_command_beat(model::command_beat_a(commands[index]), -1, 0);
    model::push_command_beat(model::command_beat_b(1, slot, 0), -1, 1);
    model::expect_completion(256 + slot, -1, 0, 1 << CODE_COMMAND_ERROR, 0, 0, 0);
    index = new_command(0, conns[2], 1, 512, -1);
    slot = pick_slot(0);
    model::push_command_beat(model::command_beat_b(0, slot, 0), -1, 1);
    model::expect_completion(slot, -1, 0, 1 << CODE_COMMAND_ERROR, 0, 0, 0);
    model::append_h2c(conns[2], index, 0, 512, FAULT_NONE);
    model::schedule_burst(0, conns[2], model::pending_bytes(conns[2]), 1, 64);
    wait_idle(4000, "command errors");

    // a beat A replaced by a later beat A
    first = model::create_command(2, pick_slot(2), conns[4], 1, 512, -1, 1, 1, 1);
    model::push_command_beat(model::command_beat_a(commands[first]), -1, 0);
    second = new_command(2, conns[4], 2, 512, -1);
    model::append_h2c(conns[4], first, 0, 512, FAULT_NONE);
    model::append_command(conns[4], second, 100, 1024);
    model::schedule_burst(0, conns[4], model::pending_bytes(conns[4]), 1, 64);
    wait_idle(4000, "beat A replaced");
    slice_cases();
    slice_cache_check();
    model::read_counters(1);
    wait_idle(2000, "slot counters");
  endtask

  // Two slots that alternate keep both cache entries. A miss at each of their 16 x CACHE_BLOCKS switches
  // of 64-byte beats would cost at least three cycles, far above the margin.
  localparam int CACHE_BLOCKS = 8;
  localparam int CACHE_MARGIN = 64;

  // cycles from the first to the last W beat of a slice while the scheduled beats are written
  task automatic slice_write_span(int slice, string what, output longint span, output longint beats);
    longint start_count;
    longint first;
    int waited;
    start_count = w_beats[slice];
    waited = 0;
    while (w_beats[slice] == start_count && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    first = w_last_cycle[slice];
    wait_idle(6000, what);
    span = w_last_cycle[slice] - first + 1;
    beats = w_beats[slice] - start_count;
  endtask

  // two slots of a slice one after the other, then two others beat by beat (see Slice cache check)
  task automatic slice_cache_check();
    int port;
    int conns[4];
    int index;
    int port_conns[$];
    longint spans[2];
    longint beats[2];
    for (int slice = 0; slice < 4; slice++) begin
      port = slice % 2;
      for (int i = 0; i < 4; i++) begin
        conns[i] = pick_conn();
        model::open_connection(port, conns[i], 0, 0);
        index = new_command(slice, conns[i], CACHE_BLOCKS, 512, 0);
        model::append_h2c(conns[i], index, 0, CACHE_BLOCKS * 512, FAULT_NONE);
      end
      drain(COMMAND_LEAD + 8, "slice cache loads");

      model::schedule_burst(port, conns[0], model::pending_bytes(conns[0]), 64, 64);
      model::schedule_burst(port, conns[1], model::pending_bytes(conns[1]), 64, 64);
      slice_write_span(slice, "slice cache one after the other", spans[0], beats[0]);
      port_conns = {conns[2], conns[3]};
      model::schedule_port(port, port_conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      slice_write_span(slice, "slice cache beat by beat", spans[1], beats[1]);

      phase_name = "slice cache check";
      $display("slice cache: slice %0d %0d beats in %0d cycles one after the other, %0d beats in %0d cycles beat by beat",
               slice, beats[0], spans[0], beats[1], spans[1]);
      if (spans[1] > spans[0] + CACHE_MARGIN) begin
        model::fail($sformatf("slice %0d: two slots beat by beat left the context cache, %0d beats in %0d cycles against %0d in %0d one after the other",
                              slice, beats[1], spans[1], beats[0], spans[0]));
      end
    end
  endtask

  // random ready and valid on every port
  task automatic test_backpressure();
    int conn;
    int index;
    int short_conns[2][$];
    start_run(10);
    rx_gap_percent[0] = 30;
    rx_gap_percent[1] = 25;
    command_gap_percent = 30;
    status_ready_percent = 50;
    for (int p = 0; p < 4; p++) begin
      aw_ready_percent[p] = model::random_range(STREAM_TEST, 30, 70);
      w_ready_percent[p] = model::random_range(STREAM_TEST, 40, 80);
      b_delay_max[p] = model::random_range(STREAM_TEST, 4, 30);
    end
    mixed_traffic(3, 4, 6, 60, 2500, 1);
    wait_sweep();
    run_start = longint'(cycle);
    wait_idle(80000, "backpressure");

    // long holds of every AW, W and status ready while more traffic queues
    mixed_traffic(3, 3, 6, 60, 2500, 1);
    rx_gap_percent[0] = 0;
    rx_gap_percent[1] = 0;
    for (int epoch = 0; epoch < 24; epoch++) begin
      for (int p = 0; p < 4; p++) begin
        aw_ready_percent[p] = model::random_percent(STREAM_TEST, 50) ? 0 : 100;
        w_ready_percent[p] = model::random_percent(STREAM_TEST, 50) ? 0 : 100;
      end
      status_ready_percent = model::random_percent(STREAM_TEST, 50) ? 0 : 100;
      wait_cycles(model::random_range(STREAM_TEST, 50, 400));
    end
    for (int p = 0; p < 4; p++) begin
      aw_ready_percent[p] = 100;
      w_ready_percent[p] = 100;
    end
    status_ready_percent = 100;
    wait_idle(80000, "long holds");

    // one-beat bursts of two slots taking turns on every slice while every awready is held low
    clear_picks();
    for (int slice = 0; slice < 4; slice++) begin
      for (int i = 0; i < 2; i++) begin
        conn = pick_conn();
        short_conns[slice % 2].push_back(conn);
        open_random(slice % 2, conn, 50);
        index = new_command(slice, conn, 2, 512, -1);
        model::append_h2c(conn, index, 0, 1024, FAULT_NONE);
      end
    end
    wait_idle(4000, "short bursts setup");
    for (int p = 0; p < 4; p++) begin
      aw_ready_percent[p] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      model::schedule_port(p, short_conns[p], ORDER_ROUND_ROBIN, 32, 32, 32, 32);
    end
    wait_cycles(300);
    for (int p = 0; p < 4; p++) begin
      aw_ready_percent[p] = 100;
    end
    wait_idle(8000, "short bursts");
    held_port_cases();
    port_order_cases();
    model::read_counters(0);
    wait_idle(4000, "backpressure counters");
  endtask

  // Words that the port took before the hold ended can sit in output registers ahead of the rest.
  // The test lets slice 0 fill them, so the check starts after the leading words of slice 0. From
  // there on, no other source may be served twice before a slice's next word.
  function automatic void check_round_robin();
    int start;
    int previous [4];
    int served [5];
    int words;
    string order;
    order = "";
    foreach (status_sources[i]) begin
      order = {order, $sformatf("%0d", status_sources[i])};
    end
    start = 0;
    while (start < status_sources.size() && status_sources[start] == 0) begin
      start++;
    end
    previous = '{start - 1, start - 1, start - 1, start - 1};
    words = 0;
    for (int i = start; i < status_sources.size(); i++) begin
      if (status_sources[i] < 4) begin
        served = '{0, 0, 0, 0, 0};
        for (int k = previous[status_sources[i]] + 1; k < i; k++) begin
          served[status_sources[k]]++;
        end
        for (int other = 0; other < 5; other++) begin
          if (served[other] > 1) begin
            model::fail($sformatf("status merge served source %0d %0d times before word %0d of slice %0d (order %s)",
                                  other, served[other], i, status_sources[i], order));
          end
        end
        previous[status_sources[i]] = i;
        words++;
      end
    end
    if (words < 20) begin
      model::fail($sformatf("status merge check saw %0d slice words after the hold (order %s)", words, order));
    end
    if (trace) begin
      $display("status order after the hold %s", order);
    end
  endfunction

  // registers, connection control in stream order, counters, sensor and status merge
  task automatic test_config();
    int conn_a;
    int conn_b;
    int index;
    int conns[4];
    int pair[4];
    logic [3:0] trim;
    int waited;
    int port_conns[$];
    logic [31:0] value;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);

    // every register, and addresses with none
    for (int a = 0; a <= 16'h40; a += 4) begin
      model::read_register(a % 8 == 0 ? 0 : 1, 16'(a));
    end
    model::read_register(0, 16'hFFFC);
    model::read_register(1, 16'h8010);
    wait_idle(4000, "register reads");
    for (int a = 0; a <= 16'h3C; a += 4) begin
      if (a != REG_CONN_CTRL && a != REG_ALARM) begin
        value = model::random_u32(STREAM_TEST) | 32'h1;
        model::write_register(0, 16'(a), value, model::random_range(STREAM_TEST, 0, 1023));
      end
    end
    wait_idle(4000, "register writes");
    for (int a = 0; a <= 16'h3C; a += 4) begin
      model::read_register(1, 16'(a));
    end
    wait_idle(4000, "register writes");

    // trim reaches the sensor, and the temperature comes back
    for (int round = 0; round < 3; round++) begin
      trim = 4'(model::random_range(STREAM_TEST, 1, 15));
      model::write_register(round % 2, REG_SENSOR_TRIM, {28'(model::random_u32(STREAM_TEST)), trim}, 0);
      model::read_register(round % 2, REG_SENSOR_TRIM);
      wait_idle(4000, "trim");
      if (rxe_sensor_stimulus_pkg::trim_seen !== trim) begin
        model::fail($sformatf("sensor trim %0d after writing %0d", rxe_sensor_stimulus_pkg::trim_seen, trim));
      end
      model_temperature = 10'(model::random_u32(STREAM_TEST));
      wait_cycles(40);
      model::read_register(1 - round % 2, REG_SENSOR_TEMP);
      wait_idle(4000, "temperature");
    end

    // alarm state: sticky and write one to clear, and a read that enters just before the stall
    alarm_request = 1;
    model_alarm_now = 1;
    model_alarm_seen = 1;
    model::read_register(0, REG_ALARM);
    wait_cycles(40);
    alarm_request = 0;
    model_alarm_now = 0;
    wait_cycles(30);
    model::read_register(0, REG_ALARM);
    model::write_register(0, REG_ALARM, 32'h1, 0);
    model::read_register(0, REG_ALARM);
    wait_idle(4000, "alarm register");
    model::write_register(1, REG_ALARM, 32'h2, 0);
    model::read_register(1, REG_ALARM);
    wait_idle(4000, "alarm clear");

    // connection control followed at once by payload of that connection
    conn_a = pick_conn();
    conn_b = pick_conn();
    for (int round = 0; round < 4; round++) begin
      model::open_connection(round % 2, conn_a, round[0], round[1]);
      index = new_command(round, conn_a, 1, 512, -1);
      model::append_h2c(conn_a, index, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(round % 2, conn_a, model::pending_bytes(conn_a), 64, 64);
      model::open_connection(round % 2, conn_b, round[1], round[0]);
      index = new_command(3 - round, conn_b, 1, 512, -1);
      model::append_h2c(conn_b, index, 0, 512, FAULT_NONE);
      model::close_connection(round % 2, conn_a);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(round % 2, conn_b, model::pending_bytes(conn_b), 64, 64);
      model::close_connection(round % 2, conn_b);
      model::push_bad_beat(round % 2, conn_b, 64);
      wait_idle(4000, "connection control");
    end

    // four connections cached on one port, each opened again between the two PDUs of its command
    for (int p = 0; p < 2; p++) begin
      port_conns.delete();
      for (int i = 0; i < 4; i++) begin
        conns[i] = pick_conn();
        model::open_connection(p, conns[i], i % 2, i / 2);
        pair[i] = new_command(i, conns[i], 2, 512, -1);
        model::append_h2c(conns[i], pair[i], 0, 512, FAULT_NONE);
        port_conns.push_back(conns[i]);
      end
      wait_idle(4000, "open between PDUs setup");
      model::schedule_port(p, port_conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      for (int i = 0; i < 4; i++) begin
        model::open_connection(p, conns[i], i % 2, i / 2);
        model::append_h2c(conns[i], pair[i], 512, 512, FAULT_NONE);
      end
      model::schedule_port(p, port_conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      wait_idle(6000, "open between PDUs");
    end

    // register reads between the beats of four cached connections, each in the middle of a PDU
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        conns[i] = pick_conn();
        model::open_connection(p, conns[i], i % 2, 1);
        pair[i] = new_command(i, conns[i], 1, 512, -1);
        model::append_h2c(conns[i], pair[i], 0, 512, FAULT_NONE);
      end
      wait_idle(4000, "reads between beats setup");
      for (int k = 0; k < 10; k++) begin
        for (int i = 0; i < 4; i++) begin
          model::schedule_burst(p, conns[i], 64, 64, 64);
          if ((k + i) % 3 == 0) begin
            model::read_register(p, REG_ID);
          end
        end
      end
      wait_idle(6000, "reads between beats");
    end

    // opened on one port, confirmed by a read, then payload on the other
    for (int round = 0; round < 2; round++) begin
      conn_a = pick_conn();
      model::open_connection(round, conn_a, 1, round == 0);
      model::read_register(round, REG_ID);
      wait_idle(4000, "open then read");
      index = new_command(2 * round, conn_a, 2, 512, -1);
      model::append_command(conn_a, index, 200, 700);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(1 - round, conn_a, model::pending_bytes(conn_a), 64, 64);
      wait_idle(4000, "payload on the other port");
    end

    // every counter from both ports in the same cycles
    for (int p = 0; p < 2; p++) begin
      conns[p] = pick_conn();
      model::open_connection(p, conns[p], 1, 1);
      index = new_command(p, conns[p], 2, 512, -1);
      model::append_h2c(conns[p], index, 0, 512, FAULT_DDGST);
      model::append_h2c(conns[p], index, 512, 512, FAULT_TTAG);
      model::append_other(conns[p], 8'h02, 32'd40);
      model::append_h2c(conns[p], index, 512, 512, FAULT_NONE);
      model::append_bad_header(conns[p], index, 1024, 100, FAULT_HDGST);
    end
    wait_cycles(COMMAND_LEAD + 8);
    for (int p = 0; p < 2; p++) begin
      model::schedule_burst(p, conns[p], model::pending_bytes(conns[p]), 64, 64);
      model::push_bad_beat(p, conns[p], 0);
      model::push_bad_beat(p, conns[p], 100);
    end
    wait_idle(6000, "counter events");
    model::read_counters(0);
    wait_idle(2000, "counters");

    // all four slices and the configuration unit with words waiting at once, slice 0's first
    status_ready_percent = 0;
    for (int k = 0; k < 3; k++) begin
      model::push_lone_beat_b(0, pick_slot(0), k);
    end
    wait_cycles(100);
    for (int s = 0; s < 4; s++) begin
      conns[s] = pick_conn();
      model::open_connection(s / 2, conns[s], 0, 1);
      for (int k = 0; k < 2; k++) begin
        index = new_command(s, conns[s], 1, 512, -1);
        model::append_h2c(conns[s], index, 0, 512, FAULT_NONE);
      end
    end
    for (int p = 0; p < 2; p++) begin
      port_conns = {conns[2 * p], conns[2 * p + 1]};
      model::schedule_port(p, port_conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      model::read_register(p, REG_ID);
      model::read_register(p, REG_SENSOR_TRIM);
    end
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        model::push_lone_beat_b(s, pick_slot(s), k);
      end
    end
    waited = 0;
    while (!model::stimulus_empty() && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(400);
    record_sources = 1;
    status_sources.delete();
    status_ready_percent = 100;
    wait_idle(4000, "status merge");
    record_sources = 0;
    check_round_robin();
    model::read_counters(1);
    wait_idle(2000, "config counters");

    // enough other PDUs to set bit 11 of their counter
    for (int p = 0; p < 2; p++) begin
      conns[p] = pick_conn();
      model::open_connection(p, conns[p], 0, 0);
      for (int k = 0; k < 1040; k++) begin
        model::append_other(conns[p], 8'(model::random_range(STREAM_TEST, 0, 5)), 32'd8);
      end
      model::schedule_burst(p, conns[p], model::pending_bytes(conns[p]), 64, 64);
    end
    wait_idle(12000, "other PDUs");
    model::read_counters(0);
    wait_idle(2000, "other PDU counter");
  endtask

  // command fences

  // Every stretch of cmd_ready low is held against 2,900 + H + R, with H counted over the holds of
  // every port, which bounds the holds of the waiting beat's own slice from above.
  longint ready_low;
  longint ready_low_holds;
  longint ready_low_worst;
  longint ready_low_limit;
  bit     ready_low_failed;

  initial begin
    ready_low = 0;
    ready_low_holds = 0;
    ready_low_worst = 0;
    ready_low_limit = 0;
    ready_low_failed = 0;
  end

  function automatic longint response_latency();
    int worst;
    worst = 0;
    for (int p = 0; p < 4; p++) begin
      if (b_delay_max[p] + 1 > worst) begin
        worst = b_delay_max[p] + 1;
      end
    end
    return longint'(worst);
  endfunction

  always @(posedge clk) begin
    bit held;
    if (judge && rst_n && cmd_ready === 1'b0) begin
      held = !sts_ready;
      for (int p = 0; p < 4; p++) begin
        held |= !awready[p] || !wready[p];
      end
      ready_low++;
      ready_low_holds += longint'(held);
      if (ready_low > ready_low_worst) begin
        ready_low_worst = ready_low;
        ready_low_limit = 2900 + ready_low_holds + response_latency();
      end
      if (ready_low > 2900 + ready_low_holds + response_latency() && !ready_low_failed) begin
        ready_low_failed = 1;
        model::fail($sformatf("cmd_ready low for %0d cycles, %0d of them with a port held", ready_low,
                              ready_low_holds));
      end
    end else begin
      ready_low = 0;
      ready_low_holds = 0;
    end
  end

  function automatic void report_ready_low(string what);
    $display("FIGURE cmd_ready_low_%s %0d", what, ready_low_worst);
    $display("FIGURE cmd_ready_bound_%s %0d", what, ready_low_limit);
    ready_low_worst = 0;
    ready_low_limit = 0;
  endfunction

  // rx_ready low stretches and command beat handshakes
  longint rx_low [2];
  longint rx_low_worst [2];
  longint command_cycles[$];
  longint rx0_low_cycles[$];
  bit     rx0_trace;

  initial begin
    for (int p = 0; p < 2; p++) begin
      rx_low[p] = 0;
      rx_low_worst[p] = 0;
    end
    rx0_trace = 0;
  end

  always @(posedge clk) begin
    if (judge && rst_n) begin
      rx_low[0] = rx0_ready === 1'b0 ? rx_low[0] + 1 : 0;
      rx_low[1] = rx1_ready === 1'b0 ? rx_low[1] + 1 : 0;
      for (int p = 0; p < 2; p++) begin
        if (rx_low[p] > rx_low_worst[p]) begin
          rx_low_worst[p] = rx_low[p];
        end
      end
      if (cmd_valid && cmd_ready) begin
        command_cycles.push_back(longint'(cycle));
      end
    end else begin
      rx_low[0] = 0;
      rx_low[1] = 0;
    end
    if (judge && rst_n && rx0_trace && rx0_ready === 1'b0) begin
      rx0_low_cycles.push_back(longint'(cycle));
    end
  end

  function automatic void clear_rx_low();
    rx_low_worst[0] = 0;
    rx_low_worst[1] = 0;
  endfunction

  // One port holds a beat for slice A, whose AW and W are held, while the other port gets a PDU of
  // another connection for slice B. In the first round a load for a third slice waits behind the held
  // beats as well. Slice B's PDU must be taken at once and complete during the hold.
  task automatic held_port_cases();
    int held_port;
    int open_port;
    int slice_a;
    int slice_b;
    int conn_f;
    int conn_p;
    int filler;
    int waiting;
    int key;
    longint mark;
    longint offered;
    for (int round = 0; round < 2; round++) begin
      held_port = 1 - round;
      open_port = round;
      slice_a = 2 - 2 * round;
      slice_b = 1 + 2 * round;
      conn_f = pick_conn();
      conn_p = pick_conn();
      model::open_connection(held_port, conn_f, 0, 0);
      model::open_connection(open_port, conn_p, 0, 0);
      filler = new_command(slice_a, conn_f, 80, 512, 0);
      for (int k = 0; k < 10; k++) begin
        model::append_h2c(conn_f, filler, 4096 * k, 4096, FAULT_NONE);
      end
      waiting = new_command(slice_b, conn_p, 1, 512, -1);
      key = command_key(waiting);
      wait_idle(2000, "held port start");
      hold_axi(slice_a, 1, 1);
      model::schedule_burst(held_port, conn_f, model::pending_bytes(conn_f), 64, 64);
      phase_name = "held port";
      for (int waited = 0; waited < 4000 && rx_low[held_port] < 50; waited++) begin
        @(posedge clk);
      end
      if (rx_low[held_port] < 50) begin
        $display("note: held port round %0d found rx%0d_ready still high", round, held_port);
      end
      if (round == 0) begin
        void'(new_command(0, pick_conn(), 1, 512, -1));
      end
      wait_cycles(50);
      mark = rx_scheduled[open_port];
      model::append_h2c(conn_p, waiting, 0, 512, FAULT_NONE);
      model::schedule_burst(open_port, conn_p, model::pending_bytes(conn_p), 64, 64);
      offered = longint'(cycle);
      while (rx_accepted[open_port] < rx_scheduled[open_port] && longint'(cycle) - offered < 100) begin
        @(posedge clk);
      end
      if (rx_accepted[open_port] < rx_scheduled[open_port]) begin
        model::fail($sformatf("held port: rx%0d took %0d of %0d beats for slice %0d in 100 cycles while rx%0d holds slice %0d",
                              open_port, rx_accepted[open_port] - mark, rx_scheduled[open_port] - mark, slice_b,
                              held_port, slice_a));
      end

      // the command's completion is expected from its last beat on, and must arrive during the hold
      while ((rx_accepted[open_port] < rx_scheduled[open_port] || expected_completion[key].size() > 0) &&
             longint'(cycle) - offered < 600) begin
        @(posedge clk);
      end
      if (rx_accepted[open_port] < rx_scheduled[open_port] || expected_completion[key].size() > 0) begin
        model::fail($sformatf("held port: slice %0d's command not complete 600 cycles into the hold of slice %0d",
                              slice_b, slice_a));
      end
      hold_axi(slice_a, 0, 0);
      wait_idle(20000, "held port");
    end
  endtask

  // Slice T is held on AW and W while port A takes one 64-byte beat of D (slice T) at a time, each
  // followed by 8 bytes of C (slice S) on port A and C's next 8 bytes on port B. The first beat of D
  // that slice T cannot take stays at the head of port A with C's older beat right behind it, while
  // C's newer beat on port B finds slice S idle. The steps stop once a port stops taking beats.
  task automatic port_order_cases();
    int port_a;
    int port_b;
    int slice_t;
    int slice_s;
    int conn_d;
    int conn_c;
    int hops[4] = '{0, 1, 3, 7};
    int hop;
    int offset;
    int steps;
    bit stopped;
    longint offered;
    for (int round = 0; round < 8; round++) begin
      port_a = round % 2;
      port_b = 1 - port_a;
      slice_t = round % 4;
      slice_s = (slice_t + 1 + round / 4) % 4;
      hop = hops[round / 2];
      offset = (round + round / 2) % 2 ? 20 : 64;
      conn_d = pick_conn();
      conn_c = pick_conn();
      model::open_connection(port_a, conn_d, 0, 0);
      model::open_connection(port_b, conn_c, 0, 0);
      model::append_h2c(conn_d, new_command(slice_t, conn_d, 16, 512, 0), 0, 8192, FAULT_NONE);
      model::append_h2c(conn_c, new_command(slice_s, conn_c, 4, 512, offset), 0, 2048, FAULT_NONE);
      wait_idle(2000, "port order start");

      // C's header
      model::schedule_burst(port_b, conn_c, 64, 64, 64);
      hold_axi(slice_t, 1, 1);
      drain(20, "port order header");

      // one beat of D, then C on both ports
      phase_name = "port order steps";
      stopped = 0;
      steps = 0;
      while (!stopped && model::pending_bytes(conn_d) > 0) begin
        model::schedule_burst(port_a, conn_d, 64, 64, 64);
        hop_delay_next = hop;
        model::schedule_burst(port_a, conn_c, 8, 8, 8);
        model::schedule_burst(port_b, conn_c, 8, 8, 8);
        hop_delay_next = -1;
        steps++;
        offered = longint'(cycle);
        while ((rx_accepted[0] < rx_scheduled[0] || rx_accepted[1] < rx_scheduled[1]) &&
               longint'(cycle) - offered < 64) begin
          @(posedge clk);
        end
        stopped = rx_accepted[0] < rx_scheduled[0] || rx_accepted[1] < rx_scheduled[1];
        wait_cycles(8);
      end
      if (!stopped) begin
        model::fail($sformatf("port order: rx%0d took all of D's beats for held slice %0d", port_a, slice_t));
      end
      wait_cycles(200);
      hold_axi(slice_t, 0, 0);
      model::schedule_burst(port_a, conn_d, model::pending_bytes(conn_d), 64, 64);
      model::schedule_burst(port_b, conn_c, model::pending_bytes(conn_c), 64, 64);
      wait_idle(20000, "port order");
      $display("port order round %0d: rx%0d stopped after %0d steps", round, port_a, steps);
    end
  endtask

  function automatic void hold_axi(int slice, bit aw, bit w);
    aw_ready_percent[slice] = aw ? 0 : 100;
    w_ready_percent[slice] = w ? 0 : 100;
  endfunction

  task automatic wait_until(longint at);
    while (longint'(cycle) < at) begin
      @(posedge clk);
    end
  endtask

  // acceptance cycle of a port's beat number count - 1
  function automatic longint accepted_at(int port, longint count);
    return rx_accept_ring[port][(count - 1) % 64];
  endfunction

  task automatic wait_accepted(int port, longint count, int limit, string what);
    int waited;
    waited = 0;
    while (rx_accepted[port] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rx_accepted[port] < count) begin
      model::fail($sformatf("%s: port %0d took %0d of %0d beats within %0d cycles", what, port,
                            rx_accepted[port], count, limit));
      finish_run();
    end
  endtask

  function automatic void note_lateness(string what, int index, longint last);
    $display("%s: load of slice %0d slot %0d accepted %0d cycles after the old command's last beat", what,
             commands[index].slice, commands[index].slot, commands[index].accept_cycle - last);
  endfunction

  // late load with awready and wready held for 200 cycles, the slice's traffic below its gearbox
  task automatic test_fence_holds();
    int slice;
    int port;
    int conn_a;
    int conn_y;
    int filler;
    int index;
    int old;
    int fresh;
    longint mark;
    longint hold_start;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      port = slice % 2;
      conn_a = pick_conn();
      conn_y = pick_conn();
      filler = pick_conn();
      model::open_connection(port, conn_a, 0, 1);
      model::open_connection(port, conn_y, 1, 1);
      model::open_connection(port, filler, 0, 0);
      index = new_command(slice, filler, 2, 512, -1);
      model::append_h2c(filler, index, 0, 64 * (round + 2), FAULT_NONE);
      old = new_command(slice, conn_a, 1, 512, -1);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(slice, 1, 1);
      hold_start = longint'(cycle);
      model::schedule_burst(port, filler, model::pending_bytes(filler), 64, 64);
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      mark = rx_scheduled[port];
      wait_accepted(port, mark, 180, "held late load");
      wait_cycles(20);
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_command(fresh, 400, "held late load");
      note_lateness("held late load", fresh, accepted_at(port, mark));
      wait_until(hold_start + 200);
      hold_axi(slice, 0, 0);
      model::append_h2c(filler, index, 64 * (round + 2), 1024 - 64 * (round + 2), FAULT_NONE);
      model::schedule_burst(port, filler, model::pending_bytes(filler), 64, 64);
      wait_idle(4000, "held late load");
    end
    report_ready_low("fence_holds");
  endtask

  // loads against payload of other slots, other commands and other slices
  task automatic test_fence_order();
    int slice;
    int port;
    int conn_a;
    int conn_y;
    int conn_u;
    int filler;
    int old;
    int fresh;
    int first;
    int second;
    int third;
    int key;
    int tail;
    longint mark;
    longint hold_start;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);

    // load of another slot of the same slice under a W hold
    for (slice = 0; slice < 4; slice++) begin
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(0, conn_a, 0, 1);
      model::open_connection(1, conn_y, 1, 0);
      old = new_command(slice, conn_a, 2, 512, -1);
      model::append_h2c(conn_a, old, 0, 1024, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(slice, 0, 1);
      hold_start = longint'(cycle);
      model::schedule_burst(0, conn_a, model::pending_bytes(conn_a), 64, 64);
      wait_cycles(40);
      fresh = new_command(slice, conn_y, 1, 512, -1);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(1, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_until(hold_start + 200);
      hold_axi(slice, 0, 0);
      wait_idle(4000, "other slot");
    end
    report_ready_low("other_slot");

    // beat B of Y and A's last beat accepted -3 to +3 cycles apart, without and with a W hold
    for (int round = 0; round < 14; round++) begin
      int offset;
      offset = round % 7 - 3;
      slice = round % 4;
      port = slice % 2;
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_a, 0, 0);
      model::open_connection(port, conn_y, 0, 1);
      old = model::create_command(slice, pick_slot(slice), conn_a, 1, 512, -1, 1, 1, 1);
      commands[old].completion_optional = 1;
      model::issue_command(old);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      key = command_key(old);
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::push_command_beat(model::command_beat_a(commands[fresh]), -1, 0);
      wait_cycles(COMMAND_LEAD + 8);
      if (round >= 7) begin
        hold_axi(slice, 0, 1);
      end
      hold_start = longint'(cycle);
      tail = 24;
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a) - tail, 64, 64);
      mark = rx_scheduled[port];
      wait_accepted(port, mark, 400, "same cycle");
      wait_cycles(4);

      // Either the model or the slice may see the load first.
      model::expect_completion(key, old, conn_a, 1 << CODE_GOOD, 1, 1, 1);
      model::expect_reject(key, conn_a, REJECT_SLOT_IDLE, 1);
      model::expect_reject(key, conn_a, REJECT_CONN_MISMATCH, 1);
      commands[fresh].issued = 1;
      if (offset <= 0) begin
        model::push_command_beat(model::command_beat_b(slice, commands[fresh].slot, conn_y), fresh, 1);
        wait_cycles(-offset);
        model::schedule_burst(port, conn_a, tail, 64, 64);
      end else begin
        model::schedule_burst(port, conn_a, tail, 64, 64);
        wait_cycles(offset);
        model::push_command_beat(model::command_beat_b(slice, commands[fresh].slot, conn_y), fresh, 1);
      end
      mark = rx_scheduled[port];
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_command(fresh, 400, "same cycle");
      wait_accepted(port, mark, 400, "same cycle");
      note_lateness("same cycle", fresh, accepted_at(port, mark));
      wait_until(hold_start + 150);
      hold_axi(slice, 0, 0);
      wait_idle(4000, "same cycle");
    end
    report_ready_low("same_cycle");

    // A1 B1 (slot s), A2 B2 (slot t), A3 B3 (slot s) back to back behind a filler under a W hold
    for (slice = 0; slice < 4; slice++) begin
      port = slice % 2;
      conn_u = pick_conn();
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_u, 0, 1);
      model::open_connection(port, conn_a, 1, 0);
      model::open_connection(1 - port, conn_y, 0, 0);
      filler = new_command(slice, conn_u, 2, 512, -1);
      model::append_h2c(conn_u, filler, 0, 1024, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(slice, 0, 1);
      hold_start = longint'(cycle);
      model::schedule_burst(port, conn_u, model::pending_bytes(conn_u), 64, 64);
      wait_cycles(30);
      first = new_command(slice, conn_a, 1, 512, -1);
      second = new_command(slice, conn_y, 1, 512, -1);
      third = model::create_command(slice, commands[first].slot, conn_y, 2, 512, -1, 1, 1, 1);
      model::issue_command(third);
      model::append_h2c(conn_y, second, 0, 512, FAULT_NONE);
      model::append_h2c(conn_y, third, 0, 1024, FAULT_NONE);
      model::schedule_burst(1 - port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_until(hold_start + 200);
      hold_axi(slice, 0, 0);
      wait_idle(4000, "commands back to back");
    end
    report_ready_low("back_to_back");

    // beat B of slice 0 held by its full gearbox, then A and B of slice 1, the second time behind
    // eight lone beats B of slice 0 that fill its command path
    for (int round = 0; round < 2; round++) begin
      conn_u = pick_conn();
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(0, conn_u, 0, 0);
      model::open_connection(0, conn_a, 0, 1);
      model::open_connection(1, conn_y, 1, 1);
      filler = new_command(0, conn_u, 12, 512, -1);
      model::append_h2c(conn_u, filler, 0, 6144, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(0, round == 1, 1);
      hold_start = longint'(cycle);
      model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
      wait_cycles(150);
      first = new_command(0, conn_a, 1, 512, -1);
      model::append_h2c(conn_a, first, 0, 512, FAULT_NONE);
      model::schedule_burst(0, conn_a, model::pending_bytes(conn_a), 64, 64);
      for (int i = 0; i < 8 * round; i++) begin
        model::push_lone_beat_b(0, pick_slot(0), i);
      end
      second = new_command(1, conn_y, 1, 512, -1);
      model::append_h2c(conn_y, second, 0, 512, FAULT_NONE);
      model::schedule_burst(1, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_until(hold_start + 400);
      hold_axi(0, 0, 0);
      wait_idle(6000, "other slice");
    end
    report_ready_low("other_slice");

    // lone beat B 20 cycles after A's last beat, and inside A's PDU after two blocks
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      port = slice % 2;
      conn_a = pick_conn();
      model::open_connection(port, conn_a, 0, 0);
      old = new_command(slice, conn_a, round < 4 ? 1 : 4, 512, -1);
      model::append_h2c(conn_a, old, 0, round < 4 ? 512 : 2048, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      if (round < 4 || round % 2 == 0) begin
        hold_axi(slice, 0, 1);
      end
      hold_start = longint'(cycle);
      model::schedule_burst(port, conn_a, round < 4 ? model::pending_bytes(conn_a) : 24 + 1024, 64, 64);
      mark = rx_scheduled[port];
      wait_accepted(port, mark, 400, "lone beat B");
      wait_cycles(20);
      model::push_lone_beat_b(slice, commands[old].slot, conn_a);
      wait_until(hold_start + 200);
      hold_axi(slice, 0, 0);
      wait_idle(4000, "lone beat B");
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      wait_idle(4000, "lone beat B rest");
    end
    report_ready_low("lone_beat_b");
  endtask

  // a load while the old command's completion waits for B responses of 200 to 300 cycles: the old
  // command ended by OFFSET_ERROR, by OFFSET_ERROR after an SLVERR, or by its last byte after an SLVERR
  task automatic test_fence_ending();
    int slice;
    int port;
    int variant;
    int conn_a;
    int conn_y;
    int old;
    int fresh;
    int key;
    int waited;
    longint mark;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    for (int round = 0; round < 12; round++) begin
      slice = round % 4;
      variant = round % 3;
      port = slice % 2;
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_a, 0, 1);
      model::open_connection(1 - port, conn_y, 1, 0);
      b_delay_min[slice] = 200;
      b_delay_max[slice] = 300;
      old = model::create_command(slice, pick_slot(slice), conn_a, variant == 2 ? 1 : 2, 512, -1, 1, 1, 1);
      if (variant > 0) begin
        commands[old].write_error = 1;
        commands[old].first_error_only = 1;
      end
      model::issue_command(old);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);

      // The repeated DATAO ends the command. After an SLVERR the model would take that PDU as doomed
      // and check its data, so it sees a plain offset error, whose word gives way to WRITE_ERROR.
      if (variant < 2) begin
        waited = 0;
        while (commands[old].bursts_open == 0 && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        commands[old].write_error = 0;
        model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
        model::schedule_burst(port, conn_a, model::pending_bytes(conn_a), 64, 64);
      end
      mark = rx_scheduled[port];
      wait_accepted(port, mark, 400, "ending");
      key = command_key(old);
      for (int i = expected_completion[key].size() - 1; i >= 0 && variant == 1; i--) begin
        if (expected_completion[key][i].code_mask == 1 << CODE_OFFSET_ERROR && !expected_completion[key][i].optional) begin
          expected_completion[key].delete(i);
          required_pending--;
        end
      end
      wait_cycles(20);
      waited = 0;
      while (commands[old].bursts_open == 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (commands[old].bursts_open == 0) begin
        $display("note: ending round %0d found no B response outstanding", round);
      end
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(1 - port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_command(fresh, 400, "ending");
      note_lateness("ending", fresh, accepted_at(port, mark));
      wait_idle(4000, "ending");
      b_delay_min[slice] = 0;
      b_delay_max[slice] = 0;
    end
    report_ready_low("fence_ending");
  endtask

  // random loads, reloads, lone beats B and traffic under random holds, then idle
  task automatic test_fence_random();
    int slice;
    int port;
    int conn;
    int action;
    int first;
    int second;
    longint stop;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    watchdog = 40000;
    stop = longint'(cycle) + 4000;
    while (longint'(cycle) < stop) begin
      for (int p = 0; p < 4; p++) begin
        aw_ready_percent[p] = model::random_percent(STREAM_TEST, 30) ? 0 : model::random_range(STREAM_TEST, 20, 100);
        w_ready_percent[p] = model::random_percent(STREAM_TEST, 30) ? 0 : model::random_range(STREAM_TEST, 20, 100);
        b_delay_max[p] = model::random_range(STREAM_TEST, 0, 200);
      end
      status_ready_percent = model::random_percent(STREAM_TEST, 30) ? 0 : model::random_range(STREAM_TEST, 20, 100);
      for (int i = model::random_range(STREAM_TEST, 1, 4); i > 0; i--) begin
        action = model::random_range(STREAM_TEST, 0, 9);
        slice = model::random_range(STREAM_TEST, 0, 3);
        port = model::random_range(STREAM_TEST, 0, 1);
        conn = pick_conn();
        if (action < 5) begin
          open_random(port, conn, 50);
          first = new_command(slice, conn, model::random_range(STREAM_TEST, 1, 4), 512, -1);
          model::append_command(conn, first, 64, 1200);
          model::schedule_burst(port, conn, model::pending_bytes(conn), 1, 64);
        end else if (action < 7) begin
          open_random(port, conn, 50);
          first = new_command(slice, conn, 1, 512, -1);
          second = model::create_command(slice, commands[first].slot, conn, 2, 512, -1, 1, 1, 1);
          model::issue_command(second);
          model::append_command(conn, second, 64, 1200);
          model::schedule_burst(port, conn, model::pending_bytes(conn), 1, 64);
        end else if (action < 9) begin
          model::push_lone_beat_b(slice, pick_slot(slice), conn);
        end else begin
          first = new_command(slice, conn, 1, 512, -1);
          model::push_lone_beat_b(slice, commands[first].slot, conn);
        end
      end
      wait_cycles(model::random_range(STREAM_TEST, 50, 250));
    end
    for (int p = 0; p < 4; p++) begin
      aw_ready_percent[p] = 100;
      w_ready_percent[p] = 100;
    end
    status_ready_percent = 100;
    wait_idle(30000, "random fences");
    report_ready_low("fence_random");
  endtask

  // six lone beats B of slice 0 back to back while its gearbox is full
  task automatic test_fence_tickets();
    int conn_u;
    int filler;
    longint hold_start;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    for (int round = 0; round < 2; round++) begin
      conn_u = pick_conn();
      model::open_connection(0, conn_u, 0, 0);
      filler = new_command(0, conn_u, 12, 512, -1);
      model::append_h2c(conn_u, filler, 0, 6144, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(0, round == 1, 1);
      hold_start = longint'(cycle);
      model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
      wait_cycles(150);
      for (int i = 0; i < 6; i++) begin
        model::push_lone_beat_b(0, pick_slot(0), i);
      end
      wait_until(hold_start + 400);
      hold_axi(0, 0, 0);
      wait_idle(6000, "six fences");
    end
    report_ready_low("fence_tickets");
  endtask

  // late loads behind a full gearbox and behind other PDUs

  // Slice 0 is held for 200 cycles while port 0 sends a filler of slice 0 and A's PDU behind it
  // for slice 0, or interleaved with the filler's last nine beats for slice 2. A first round counts
  // the beats that port 0 takes in the hold. The filler then puts A's last beat up to three beats
  // below that count for slice 0, and sweeps the filler from 9 beats below the count to 12 above
  // it for slice 2, so that A's last beat waits in the port while the load comes.
  task automatic test_late_load_full(bit shared);
    int slice;
    int conn_a;
    int conn_y;
    int conn_u;
    int filler;
    int blocks;
    int ahead;
    int sent;
    int old;
    int fresh;
    int conns[$];
    longint taken;
    longint mark;
    longint hold_start;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    slice = shared ? 2 : 0;

    // beats taken in the hold
    conn_u = pick_conn();
    model::open_connection(0, conn_u, 0, 0);
    filler = new_command(0, conn_u, 16, 512, -1);
    model::append_h2c(conn_u, filler, 0, 8192, FAULT_NONE);
    wait_cycles(COMMAND_LEAD + 8);
    hold_axi(0, 1, 1);
    hold_start = longint'(cycle);
    taken = rx_accepted[0];
    model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
    wait_until(hold_start + 200);
    taken = rx_accepted[0] - taken;
    $display("port 0 took %0d beats with slice 0 held", taken);
    hold_axi(0, 0, 0);
    wait_idle(6000, "full gearbox count");

    for (int round = 0; round < (shared ? 8 : 4); round++) begin
      conn_u = pick_conn();
      conn_a = pick_conn();
      conn_y = pick_conn();
      model::open_connection(0, conn_u, 0, 0);
      model::open_connection(0, conn_a, 0, 1);
      model::open_connection(1, conn_y, 1, 1);
      ahead = shared ? int'(taken) - 18 + 3 * round : int'(taken) - 9 - round;
      blocks = ahead * 64 / 512 + 4;
      filler = new_command(0, conn_u, blocks, 512, -1);
      sent = (ahead + (shared ? 9 : 0)) * 64 - 24;
      model::append_h2c(conn_u, filler, 0, sent, FAULT_NONE);
      old = new_command(slice, conn_a, 1, 512, -1);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(0, 1, 1);
      hold_start = longint'(cycle);
      model::schedule_burst(0, conn_u, ahead * 64, 64, 64);
      if (shared) begin
        conns = '{conn_u, conn_a};
        model::schedule_port(0, conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      end else begin
        model::schedule_burst(0, conn_a, model::pending_bytes(conn_a), 64, 64);
      end
      mark = rx_scheduled[0];
      fork
        begin
          wait_until(hold_start + 200);
          hold_axi(0, 0, 0);
        end
      join_none
      wait_accepted(0, mark, 2000, "full gearbox");
      $display("full gearbox: A's last beat accepted %0d cycles into the hold", accepted_at(0, mark) - hold_start);
      wait_until(accepted_at(0, mark) + 20);
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(1, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_command(fresh, 2000, "full gearbox");
      note_lateness("full gearbox", fresh, accepted_at(0, mark));
      wait_until(hold_start + 200);
      model::append_h2c(conn_u, filler, sent, blocks * 512 - sent, FAULT_NONE);
      model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
      wait_idle(6000, "full gearbox");
    end
    report_ready_low(shared ? "late_load_shared" : "late_load_full");
  endtask

  // one beat of eight 8-byte PDUs of another type, then A's last beat, and the load 16 to 40 cycles
  // after that beat with every port ready
  task automatic test_late_load_passes();
    int slice;
    int port;
    int conn_a;
    int conn_o;
    int conn_y;
    int old;
    int fresh;
    int tail;
    longint mark;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    for (int round = 0; round < 7; round++) begin
      slice = round % 4;
      port = slice % 2;
      conn_a = pick_conn();
      conn_o = pick_conn();
      conn_y = pick_conn();
      model::open_connection(port, conn_a, 0, 0);
      model::open_connection(port, conn_o, 0, 0);
      model::open_connection(1 - port, conn_y, 0, 1);
      old = new_command(slice, conn_a, 1, 512, -1);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      for (int i = 0; i < 8; i++) begin
        model::append_other(conn_o, 8'h04, 32'd8);
      end
      wait_cycles(COMMAND_LEAD + 8);
      tail = 24;
      model::schedule_burst(port, conn_a, model::pending_bytes(conn_a) - tail, 64, 64);
      wait_accepted(port, rx_scheduled[port], 400, "passes");
      model::schedule_burst(port, conn_o, 64, 64, 64);
      model::schedule_burst(port, conn_a, tail, 64, 64);
      mark = rx_scheduled[port];
      wait_accepted(port, mark, 400, "passes");
      wait_until(accepted_at(port, mark) + 16 + 4 * round);
      fresh = model::create_command(slice, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(1 - port, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_command(fresh, 400, "passes");
      note_lateness("passes", fresh, accepted_at(port, mark));
      wait_idle(4000, "passes");
    end
    report_ready_low("late_load_passes");
  endtask

  // loads against skipped beats, long holds and traffic
  longint release_at;

  // beats that port 0 takes while a slice fed an 8 KB filler is held on AW and W for 200 cycles
  task automatic count_held_beats(int slice, output longint taken);
    int conn_u;
    int filler;
    longint first;
    longint hold_start;
    conn_u = pick_conn();
    model::open_connection(0, conn_u, 0, 0);
    filler = new_command(slice, conn_u, 16, 512, -1);
    model::append_h2c(conn_u, filler, 0, 8192, FAULT_NONE);
    wait_cycles(COMMAND_LEAD + 8);
    hold_axi(slice, 1, 1);
    hold_start = longint'(cycle);
    first = rx_accepted[0];
    model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
    wait_until(hold_start + 200);
    taken = rx_accepted[0] - first;
    $display("port 0 took %0d beats with slice %0d held", taken, slice);
    hold_axi(slice, 0, 0);
    wait_idle(6000, "held beat count");
  endtask

  task automatic release_after(int slice, longint at);
    wait_until(at);
    release_at = longint'(cycle);
    hold_axi(slice, 0, 0);
  endtask

  function automatic bit completion_due(int index);
    int key;
    key = command_key(index);
    foreach (expected_completion[key][i]) begin
      if (expected_completion[key][i].command == index && !expected_completion[key][i].optional) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the load must come at least 16 cycles after the old command's last beat
  function automatic void check_lateness(string what, int index, longint last);
    note_lateness(what, index, last);
    if (commands[index].accept_cycle - last < 16) begin
      model::fail($sformatf("%s: bench sent the load only %0d cycles after the old command's last beat", what,
                            commands[index].accept_cycle - last));
    end
  endfunction

  // The filler is swept so that in some rounds A's last beat waits at the head of port 0 for slice
  // 2's buffer while the beats of the CapsuleCmd PDU behind it leave the port without payload.
  task automatic test_skipped_beats_ahead();
    int conn_u;
    int conn_a;
    int conn_o;
    int conn_y;
    int filler;
    int blocks;
    int ahead;
    int skip;
    int sent;
    int old;
    int fresh;
    int stopped;
    longint taken;
    longint last;
    longint passed;
    longint resumed;
    longint hold_start;
    longint low_worst;
    longint eleventh;
    longint fall;
    longint rise;
    longint next_low;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    count_held_beats(2, taken);
    stopped = 0;
    low_worst = 0;
    for (int round = 0; round < 16; round++) begin
      conn_u = pick_conn();
      conn_a = pick_conn();
      conn_o = pick_conn();
      conn_y = pick_conn();
      model::open_connection(0, conn_u, 0, 0);
      model::open_connection(0, conn_a, 0, 1);
      model::open_connection(0, conn_o, 0, 0);
      model::open_connection(1, conn_y, 1, 1);
      ahead = int'(taken) - 26 + round / 2;
      skip = 16 + round;
      blocks = ahead * 64 / 512 + 2;
      filler = new_command(2, conn_u, blocks, 512, -1);
      sent = ahead * 64 - 24;
      model::append_h2c(conn_u, filler, 0, sent, FAULT_NONE);
      old = new_command(2, conn_a, 1, 512, -1);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      model::append_other(conn_o, 8'h04, 32'(64 * skip));
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(2, 1, 1);
      hold_start = longint'(cycle);
      clear_rx_low();
      rx0_low_cycles.delete();
      rx0_trace = 1;
      model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
      model::schedule_burst(0, conn_a, model::pending_bytes(conn_a), 64, 64);
      last = rx_scheduled[0];
      model::schedule_burst(0, conn_o, model::pending_bytes(conn_o), 64, 64);
      fork
        release_after(2, hold_start + 200);
      join_none
      wait_accepted(0, last, 2000, "skipped beats ahead");
      wait_until(accepted_at(0, last) + 16 + 6 * (round % 3));
      fresh = model::create_command(2, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(1, conn_y, model::pending_bytes(conn_y), 64, 64);
      wait_command(fresh, 2000, "skipped beats ahead");
      check_lateness("skipped beats ahead", fresh, accepted_at(0, last));
      wait_until(hold_start + 201);
      phase_name = "skipped beats ahead";
      passed = 0;
      while (last + passed < rx_accepted[0] && accepted_at(0, last + passed + 1) <= release_at) begin
        passed++;
      end
      if (passed < longint'(skip)) begin
        wait_accepted(0, last + passed + 1, 2000, "skipped beats ahead");
        resumed = accepted_at(0, last + passed + 1) - release_at;
      end else begin
        resumed = 0;
      end
      $display("skipped beats ahead: A's last beat %0d cycles into the hold, %0d of %0d skipped beats taken before the release and the next %0d cycles after it, rx0_ready low for %0d cycles",
               accepted_at(0, last) - hold_start, passed, skip, resumed, rx_low_worst[0]);

      // A port that stops with skipped beats left holds a beat of slice 2 at or before A's last beat
      // until the release. At least as many beats as were taken after A's last beat therefore lie
      // behind its oldest beat, so it may take at most 14 of them before the release, and from the
      // 11th on rx0_ready must stay low once it falls.
      if (accepted_at(0, last) < hold_start + 200 && passed > 0 && passed < longint'(skip)) begin
        stopped++;
        if (passed > 14) begin
          model::fail($sformatf("skipped beats ahead: port 0 took %0d beats after A's last beat while it held a beat of slice 2",
                                passed));
        end
        if (passed >= 11) begin
          eleventh = accepted_at(0, last + 11);
          fall = -1;
          rise = -1;
          next_low = 0;
          foreach (rx0_low_cycles[i]) begin
            if (rx0_low_cycles[i] > eleventh && rx0_low_cycles[i] <= release_at) begin
              if (fall < 0) begin
                fall = rx0_low_cycles[i];
              end else if (rise < 0 && rx0_low_cycles[i] != next_low) begin
                rise = next_low;
              end
              next_low = rx0_low_cycles[i] + 1;
            end
          end
          if (fall >= 0 && rise < 0 && next_low <= release_at) begin
            rise = next_low;
          end
          if (fall < 0) begin
            model::fail($sformatf("skipped beats ahead: rx0_ready stayed high from the 11th beat after A's last beat at cycle %0d to the release at %0d",
                                  eleventh, release_at));
          end else if (rise >= 0) begin
            model::fail($sformatf("skipped beats ahead: rx0_ready fell at cycle %0d after 11 beats behind A's last beat and rose at %0d, before the release at %0d",
                                  fall, rise, release_at));
          end
        end
      end
      rx0_trace = 0;
      if (rx_low_worst[0] > low_worst) begin
        low_worst = rx_low_worst[0];
      end
      model::append_h2c(conn_u, filler, sent, blocks * 512 - sent, FAULT_NONE);
      model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
      wait_idle(6000, "skipped beats ahead");
    end
    if (stopped == 0) begin
      model::fail("skipped beats ahead: in no round did port 0 stop with skipped beats behind A's last beat");
    end
    $display("FIGURE skipped_ahead_rounds_stopped %0d", stopped);
    $display("FIGURE skipped_ahead_rx0_ready_low %0d", low_worst);
    report_ready_low("skipped_ahead");
  endtask

  // A's last beat for slice 2 waits behind a beat of the held slice 0 while port 1 takes 28 to 31
  // skipped beats after Y's load and then Y's PDU
  task automatic test_skipped_beats_behind();
    int conn_u;
    int conn_a;
    int conn_o;
    int conn_y;
    int filler;
    int blocks;
    int ahead;
    int skip;
    int sent;
    int old;
    int fresh;
    int waited;
    int conns[$];
    longint taken;
    longint last;
    longint hold_start;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    count_held_beats(0, taken);
    waited = 0;
    for (int round = 0; round < 8; round++) begin
      conn_u = pick_conn();
      conn_a = pick_conn();
      conn_o = pick_conn();
      conn_y = pick_conn();
      model::open_connection(0, conn_u, 0, 0);
      model::open_connection(0, conn_a, 0, 1);
      model::open_connection(1, conn_o, 0, 0);
      model::open_connection(1, conn_y, 1, 1);
      ahead = int'(taken) - 14 + round;
      skip = 28 + round % 4;
      blocks = (ahead + 9) * 64 / 512 + 2;
      filler = new_command(0, conn_u, blocks, 512, -1);
      sent = (ahead + 9) * 64 - 24;
      model::append_h2c(conn_u, filler, 0, sent, FAULT_NONE);
      old = new_command(2, conn_a, 1, 512, -1);
      model::append_h2c(conn_a, old, 0, 512, FAULT_NONE);
      model::append_other(conn_o, 8'h04, 32'(64 * skip));
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(0, 1, 1);
      hold_start = longint'(cycle);
      model::schedule_burst(0, conn_u, ahead * 64, 64, 64);
      conns = '{conn_u, conn_a};
      model::schedule_port(0, conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      last = rx_scheduled[0];
      fork
        release_after(0, hold_start + 240);
      join_none
      wait_accepted(0, last, 2000, "skipped beats behind");
      wait_until(accepted_at(0, last) + 16 + 4 * (round % 2));
      fresh = model::create_command(2, commands[old].slot, conn_y, 1, 512, -1, 1, 1, 1);
      model::issue_command(fresh);
      wait_command(fresh, 2000, "skipped beats behind");
      model::schedule_burst(1, conn_o, model::pending_bytes(conn_o), 64, 64);
      model::append_h2c(conn_y, fresh, 0, 512, FAULT_NONE);
      model::schedule_burst(1, conn_y, model::pending_bytes(conn_y), 64, 64);
      check_lateness("skipped beats behind", fresh, accepted_at(0, last));
      wait_accepted(1, rx_scheduled[1] - 8, 2000, "skipped beats behind");
      $display("skipped beats behind: A's last beat %0d and Y's first beat %0d cycles into a hold of 240, %0d skipped beats",
               accepted_at(0, last) - hold_start, accepted_at(1, rx_scheduled[1] - 8) - hold_start, skip);
      wait_until(hold_start + 240);
      phase_name = "skipped beats behind";
      if (completion_due(old)) begin
        waited++;
        $display("skipped beats behind: A's completion still due at the release");
      end else begin
        $display("skipped beats behind: A's completion posted before the release");
      end
      wait_cycles(1);
      model::append_h2c(conn_u, filler, sent, blocks * 512 - sent, FAULT_NONE);
      model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
      wait_idle(6000, "skipped beats behind");
    end
    if (waited == 0) begin
      model::fail("skipped beats behind: A completed before the release in every round");
    end
    $display("FIGURE skipped_behind_rounds_waited %0d", waited);
    report_ready_low("skipped_behind");
  endtask

  // slice 0 held on AW while slice 1 is loaded and fed on both ports
  localparam int LONG_HOLD = 6000;

  task automatic test_long_hold_other_slice();
    int conn_0;
    int conn_1;
    int conn_2;
    int conn;
    int port;
    int index;
    int conns[$];
    longint hold_start;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    for (int p = 0; p < 4; p++) begin
      b_delay_min[p] = 40;
      b_delay_max[p] = 40;
    end
    conn_0 = pick_conn();
    conn_1 = pick_conn();
    conn_2 = pick_conn();
    model::open_connection(0, conn_0, 1, 1);
    model::open_connection(0, conn_1, 0, 1);
    model::open_connection(1, conn_2, 1, 0);
    index = new_command(0, conn_0, 32, 512, -1);
    model::append_command(conn_0, index, 1024, 4096);
    index = new_command(1, conn_1, 8, 512, -1);
    model::append_command(conn_1, index, 256, 2048);
    wait_cycles(COMMAND_LEAD + 8);
    hold_axi(0, 1, 0);
    hold_start = longint'(cycle);
    clear_rx_low();
    conns = '{conn_0, conn_1};
    model::schedule_port(0, conns, ORDER_ROUND_ROBIN, 64, 256, 16, 64);
    for (int k = 0; k < 9; k++) begin
      wait_until(hold_start + 200 + 600 * k);
      port = k % 3 == 2 ? 0 : 1;
      conn = port == 0 ? conn_1 : conn_2;
      index = new_command(1, conn, 1 + k % 4, 512, -1);
      model::append_command(conn, index, 256, 2048);
      model::schedule_burst(port, conn, model::pending_bytes(conn), 16, 64);
    end
    wait_until(hold_start + LONG_HOLD);
    hold_axi(0, 0, 0);
    wait_idle(30000, "long hold");
    for (int p = 0; p < 4; p++) begin
      b_delay_min[p] = 0;
      b_delay_max[p] = 0;
    end
    $display("FIGURE long_hold_rx0_ready_low %0d", rx_low_worst[0]);
    $display("FIGURE long_hold_rx1_ready_low %0d", rx_low_worst[1]);
    report_ready_low("long_hold");
  endtask

  // workload connections, each round's loads sent while the last round streams
  task automatic test_loads_in_traffic();
    int conns[4];
    int port_conns[$];
    int index;
    longint total;
    int rounds;
    rounds = 12;
    start_run(10);
    for (int s = 0; s < 4; s++) begin
      conns[s] = pick_conn();
      model::open_connection(s / 2, conns[s], 1, 1);
    end
    wait_sweep();
    run_start = longint'(cycle);
    wait_idle(4000, "loads in traffic start");
    total = longint'(rounds) * 4 * 8 * 520;
    set_window(total);
    for (int round = 0; round < rounds; round++) begin
      while (rx_queue[0].size() > 66 || rx_queue[1].size() > 66) begin
        @(posedge clk);
      end
      for (int s = 0; s < 4; s++) begin
        index = model::create_command(s, pick_slot(s), conns[s], 8, 512, 0, 1, 1, 1);
        model::issue_command(index);
        model::append_h2c(conns[s], index, 0, 4096, FAULT_NONE);
      end
      for (int port = 0; port < 2; port++) begin
        port_conns = {conns[2 * port], conns[2 * port + 1]};
        model::schedule_port(port, port_conns, ORDER_ROUND_ROBIN, 64, 64, 64, 64);
      end
    end
    wait_idle(20000, "loads in traffic");
    report_window("load_traffic_write_bytes_per_cycle");
    $display("FIGURE load_traffic_write_ratio %0.4f", real'(measure_high_seen - measure_low_seen) /
             real'(window_cycles) / real'(4 * SLICE_BYTES));
    report_ready_low("load_traffic");
  endtask

  // five loads of slices 1 to 3 back to back while port 0 waits for slice 0's buffer
  task automatic test_four_loads_waiting();
    int conn_u;
    int filler;
    int slice;
    int taken_while_waiting;
    int conns[5];
    int loads[5];
    longint hold_start;
    longint release_cycle;
    longint low;
    longint second_taken;
    longint port_last;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    for (int round = 0; round < 2; round++) begin
      conn_u = pick_conn();
      model::open_connection(0, conn_u, 0, 0);
      filler = new_command(0, conn_u, 16, 512, -1);
      model::append_h2c(conn_u, filler, 0, 8192, FAULT_NONE);
      for (int i = 0; i < 5; i++) begin
        conns[i] = pick_conn();
        model::open_connection(1, conns[i], round, 1);
      end
      wait_cycles(COMMAND_LEAD + 8);
      hold_axi(0, 1, round == 0);
      hold_start = longint'(cycle);
      model::schedule_burst(0, conn_u, model::pending_bytes(conn_u), 64, 64);
      wait_cycles(150);
      command_cycles.delete();
      for (int i = 0; i < 5; i++) begin
        slice = 1 + (i + round) % 3;
        loads[i] = new_command(slice, conns[i], 1 + i % 2, 512, -1);
        model::append_h2c(conns[i], loads[i], 0, 512 * (1 + i % 2), FAULT_NONE);
        model::schedule_burst(1, conns[i], model::pending_bytes(conns[i]), 64, 64);
      end
      wait_command(loads[2], 200, "four loads");
      phase_name = "four loads";
      low = 0;
      while (longint'(cycle) < hold_start + 400) begin
        @(posedge clk);
        low += longint'(cmd_ready === 1'b0);
      end
      release_cycle = longint'(cycle);
      hold_axi(0, 0, 0);

      // The bench cannot see when a load stops waiting. Port 0 is checked to take no beat from before
      // the first beat B to the release, so it holds beats of slice 0 accepted before every load, and
      // each load counts as waiting from its beat B to the release. Later command beats are not judged.
      port_last = accepted_at(0, rx_accepted[0]);
      if (port_last >= commands[loads[0]].accept_cycle || rx_queue[0].size() == 0) begin
        model::fail($sformatf("four loads: port 0 did not stay stopped from the first beat B at cycle %0d to the release, last beat at %0d",
                              commands[loads[0]].accept_cycle, port_last));
      end

      // one more command beat after the third beat B, then none to the release
      taken_while_waiting = 0;
      second_taken = -1;
      foreach (command_cycles[i]) begin
        if (command_cycles[i] > commands[loads[2]].accept_cycle && command_cycles[i] < release_cycle) begin
          taken_while_waiting++;
          if (taken_while_waiting == 2) begin
            second_taken = command_cycles[i];
          end
        end
      end
      $display("four loads: third beat B at hold + %0d, %0d command beats taken after it before the release at hold + %0d, cmd_ready low %0d cycles of them",
               commands[loads[2]].accept_cycle - hold_start, taken_while_waiting, release_cycle - hold_start, low);
      if (taken_while_waiting > 1) begin
        model::fail($sformatf("four loads: %0d command beats taken while three loads waited, the second at cycle %0d, beat B of the third at %0d",
                              taken_while_waiting, second_taken, commands[loads[2]].accept_cycle));
      end
      if (low == 0) begin
        model::fail("four loads: cmd_ready stayed high while three loads waited");
      end
      wait_idle(6000, "four loads");
      for (int i = 3; i < 5; i++) begin
        $display("four loads: load %0d of slice %0d accepted %0d cycles after the release", i + 1,
                 commands[loads[i]].slice, commands[loads[i]].accept_cycle - release_cycle);
      end
    end
    report_ready_low("four_loads");
  endtask

  // A miss leaves the queue head at least three cycles later than a hit. Six beats keep the pin register
  // and the queue full behind a probe that misses, so its last beat is accepted that much later too.
  localparam int PROBE_BEATS = 6;
  localparam int MISS_MARGIN = 3;

  int     cache_recent[$];
  longint probe_hit_worst [2];
  longint probe_miss_best [2];

  // cycles from the first to the last accepted beat of a probe presented back to back on an idle port
  task automatic cache_probe(int port, int conn, output longint span);
    longint last;
    drain(20, "cache order idle");
    model::schedule_burst(port, conn, 64 * PROBE_BEATS, 64, 64);
    last = rx_scheduled[port];
    wait_accepted(port, last, 400, "cache order probe");
    span = accepted_at(port, last) - accepted_at(port, last - PROBE_BEATS + 1);
  endtask

  // the port's connections in the order of use, most recent last, and the one evicted
  function automatic int cache_use(int conn);
    foreach (cache_recent[i]) begin
      if (cache_recent[i] == conn) begin
        cache_recent.delete(i);
        break;
      end
    end
    cache_recent.push_back(conn);
    return cache_recent.size() > 4 ? cache_recent.pop_front() : -1;
  endfunction

  task automatic test_cache_order();
    int cached[4];
    int order[4];
    int fresh;
    int index;
    int touched;
    int victim;
    longint spans[4];
    longint miss_span;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    wait_idle(4000, "cache order start");
    for (int port = 0; port < 2; port++) begin
      probe_hit_worst[port] = 0;
      probe_miss_best[port] = 1000;
      for (int round = 0; round < 8; round++) begin
        cache_recent.delete();

        // five new connections, so the last open evicts the first
        fresh = pick_conn();
        for (int i = 0; i < 4; i++) begin
          cached[i] = pick_conn();
        end
        model::open_connection(port, fresh, 1, 1);
        void'(cache_use(fresh));
        for (int i = 0; i < 4; i++) begin
          model::open_connection(port, cached[i], 1, 1);
          void'(cache_use(cached[i]));
        end
        index = new_command(round % 4, fresh, 1, 512, -1);
        model::append_h2c(fresh, index, 0, 512, FAULT_NONE);
        for (int i = 0; i < 4; i++) begin
          index = new_command(i, cached[i], 1, 512, -1);
          model::append_h2c(cached[i], index, 0, 512, FAULT_NONE);
        end
        drain(COMMAND_LEAD + 8, "cache order opens");

        // first beats in an order rotated each round, then one or two touches
        for (int i = 0; i < 4; i++) begin
          order[i] = cached[(i + round) % 4];
          model::schedule_burst(port, order[i], 64, 64, 64);
          void'(cache_use(order[i]));
        end
        drain(8, "cache order fill");
        for (int k = 0; k < (round < 4 ? 1 : 2); k++) begin
          touched = order[(round + k) % 4];
          model::schedule_burst(port, touched, 16, 16, 16);
          void'(cache_use(touched));
          drain(8, "cache order touch");
        end

        // the new connection misses and evicts the least recently used
        model::schedule_burst(port, fresh, 64, 64, 64);
        victim = cache_use(fresh);

        // cached connections first, since a hit evicts nothing
        for (int i = 0; i < 4; i++) begin
          if (cached[i] != victim) begin
            cache_probe(port, cached[i], spans[i]);
          end
        end
        cache_probe(port, victim, miss_span);

        phase_name = "cache order check";
        for (int i = 0; i < 4; i++) begin
          if (cached[i] == victim) begin
            continue;
          end
          if (miss_span < spans[i] + MISS_MARGIN) begin
            model::fail($sformatf("port %0d round %0d: %0d beats of cached connection %0d in %0d cycles, of evicted connection %0d in %0d",
                                  port, round, PROBE_BEATS, cached[i], spans[i], victim, miss_span));
          end
          if (spans[i] > probe_hit_worst[port]) begin
            probe_hit_worst[port] = spans[i];
          end
        end
        if (miss_span < probe_miss_best[port]) begin
          probe_miss_best[port] = miss_span;
        end

        // the rest of every PDU
        model::schedule_burst(port, fresh, model::pending_bytes(fresh), 64, 64);
        for (int i = 0; i < 4; i++) begin
          model::schedule_burst(port, cached[i], model::pending_bytes(cached[i]), 64, 64);
        end
        wait_idle(4000, "cache order");
      end
      $display("FIGURE cache_hit_cycles_rx%0d %0d", port, probe_hit_worst[port]);
      $display("FIGURE cache_miss_cycles_rx%0d %0d", port, probe_miss_best[port]);
    end
  endtask

  // Each part of a run starts from a reset, which clears the reference model, so what the model still
  // expects is reported before the next one.
  task automatic test_fences();
    test_fence_holds();
    next_part();
    test_fence_order();
    next_part();
    test_fence_ending();
    next_part();
    test_fence_random();
    next_part();
    test_fence_tickets();
  endtask

  // connections hopping between ports under random AXI holds
  task automatic test_hop_order();
    int conns[$];
    int conn;
    int index;
    int pick;
    int port;
    bit stop;
    start_run(10);
    wait_sweep();
    run_start = longint'(cycle);
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < CONN_COUNT; i++) begin
        conn_used[i] = 0;
      end
      conns.delete();
      for (int i = 0; i < 10; i++) begin
        conn = pick_conn();
        conns.push_back(conn);
        open_random(i % 2, conn, 50);
        index = new_command(i % 4, conn, 4, 512, -1);
        if (model::random_percent(STREAM_TEST, 40)) begin
          model::append_other(conn, 8'h04, 32'(model::random_range(STREAM_TEST, 8, 3000)));
        end
        model::append_command(conn, index, 100, 900);
      end
      wait_cycles(COMMAND_LEAD + 8);
      stop = 0;
      fork
        begin
          while (!stop) begin
            for (int s = 0; s < 4; s++) begin
              if ($test$plusargs("both_holds")) begin
                bit h;
                h = model::random_percent(STREAM_TEST, 30);
                hold_axi(s, h, h);
              end else begin
                hold_axi(s, model::random_percent(STREAM_TEST, 30), model::random_percent(STREAM_TEST, 30));
              end
            end
            wait_cycles(model::random_range(STREAM_TEST, 50, 400));
          end
          for (int s = 0; s < 4; s++) begin
            hold_axi(s, 0, 0);
          end
        end
      join_none
      while (conns.size() > 0) begin
        pick = model::random_range(STREAM_TEST, 0, conns.size() - 1);
        port = model::random_range(STREAM_TEST, 0, 1);
        model::schedule_burst(port, conns[pick], model::random_range(STREAM_TEST, 1, 400), 1, 64);
        if (model::pending_bytes(conns[pick]) == 0) begin
          conns.delete(pick);
        end
      end
      while (!model::stimulus_empty()) begin
        wait_cycles(100);
      end
      stop = 1;
      wait_cycles(500);
      wait_idle(60000, "hop order");
    end
  endtask

  task automatic next_part();
    model::drop_optional();
    model::report_missing();
    run_start = longint'(cycle);
    watchdog = 400000;
  endtask

  // run selection
  initial begin
    string name;
    int commands_per_slice;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    test_name = name;
    trace = $test$plusargs("trace");
    watchdog = 400000;
    run_start = 0;
    window_cycles = 0;
    model::init_model(run_seed);
    case (name)
      "workload": begin
        if (!$value$plusargs("commands=%d", commands_per_slice)) begin
          commands_per_slice = 16;
        end
        test_workload(1, 65024, 64, 1, "long_pdu_");
        next_part();
        test_workload(commands_per_slice, 4096, 64, 0, "");
      end
      "segment_runs": test_workload(1, 16384, 1448, 1, "segment_");
      "resets": test_resets();
      "alarm": test_alarm();
      "digests": test_digests();
      "headers": begin
        test_headers();
        next_part();
        test_cache_order();
      end
      "tags", "tags_offsets": test_tags();
      "slots": test_slots();
      "backpressure": test_backpressure();
      "config": test_config();
      "late_load": begin
        test_late_load();
        next_part();
        test_late_load_full(0);
        next_part();
        test_late_load_full(1);
        next_part();
        test_late_load_passes();
        next_part();
        test_long_hold_other_slice();
        next_part();
        test_loads_in_traffic();
        next_part();
        test_skipped_beats_ahead();
        next_part();
        test_four_loads_waiting();
        next_part();
        test_skipped_beats_behind();
      end
      "fence_holds": test_fence_holds();
      "fence_order": test_fence_order();
      "fence_ending": test_fence_ending();
      "fence_random": test_fence_random();
      "fence_tickets": test_fence_tickets();
      "fences": test_fences();
      "late_load_full": test_late_load_full(0);
      "late_load_shared": test_late_load_full(1);
      "late_load_passes": test_late_load_passes();
      "skipped_beats_ahead": test_skipped_beats_ahead();
      "skipped_beats_behind": test_skipped_beats_behind();
      "long_hold_other_slice": test_long_hold_other_slice();
      "loads_in_traffic": test_loads_in_traffic();
      "four_loads_waiting": test_four_loads_waiting();
      "cache_order": test_cache_order();
      "hop_order": test_hop_order();
      "stale_bursts": begin
        start_run(10);
        wait_sweep();
        stale_burst_cases();
      end
      default: model::fail($sformatf("no test named %s", name));
    endcase
    finish_run();
  end

endmodule
