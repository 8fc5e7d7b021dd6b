module rxe_parser_banks (
  input  logic        clk,
  input  logic        rst_n,
  output logic        sweep_done,
  input  logic [1:0]  read_request,
  input  logic [9:0]  read_conn0,
  input  logic [9:0]  read_conn1,
  output logic [1:0]  read_grant,
  output logic [63:0] read_data0,
  output logic [63:0] read_data1,
  input  logic [1:0]  drain_request,
  input  logic [9:0]  drain_conn0,
  input  logic [9:0]  drain_conn1,
  input  logic [63:0] drain_row0,
  input  logic [63:0] drain_row1,
  output logic [1:0]  drain_grant
);

  logic [8:0]  sweep_row;
  logic        sweeping;
  logic [63:0] bank_read [4];
  logic [1:0]  read_bank0;
  logic [1:0]  read_bank1;

  assign sweeping = !sweep_row[8];

  // the ports open as the last row is written, because the reset reaches the
  // banks a cycle after the port registers
  assign sweep_done = sweep_row[8] || (sweep_row[7:0] == 8'hFF);

  // clear sweep after reset, every bank row to zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 9'd1;
    end
  end

  // bank order: sweep, write-back, port 0 read, port 1 read; of two write-backs
  // the one that lost the last contest at the bank goes first
  logic [3:0] grant_drain0;
  logic [3:0] grant_drain1;
  logic [3:0] grant_read0;
  logic [3:0] grant_read1;
  logic [3:0] favor_drain1;
  logic [3:0] contest;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        want_drain0;
    logic        want_drain1;
    logic        want_read0;
    logic        want_read1;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] write_data;
    logic        enable_held;
    logic        write_held;
    logic [7:0]  address_held;
    logic [63:0] write_data_held;

    assign want_drain0 = drain_request[0] && drain_conn0[1:0] == 2'(b);
    assign want_drain1 = drain_request[1] && drain_conn1[1:0] == 2'(b);
    assign want_read0 = read_request[0] && read_conn0[1:0] == 2'(b);
    assign want_read1 = read_request[1] && read_conn1[1:0] == 2'(b);

    assign contest[b] = !sweeping && want_drain0 && want_drain1;
    assign grant_drain1[b] = !sweeping && want_drain1 && (!want_drain0 || favor_drain1[b]);
    assign grant_drain0[b] = !sweeping && want_drain0 && !grant_drain1[b];
    assign grant_read0[b] = !sweeping && !want_drain0 && !want_drain1 && want_read0;
    assign grant_read1[b] = !sweeping && !want_drain0 && !want_drain1 && !want_read0 && want_read1;

    // write data matters only with a write, so it follows the drain grant alone
    assign write_data = sweeping ? 64'd0 : (grant_drain1[b] ? drain_row1 : drain_row0);

    always_comb begin
      enable = 1'b1;
      write = 1'b1;
      address = sweep_row[7:0];
      if (sweeping) begin
        address = sweep_row[7:0];
      end else if (grant_drain1[b]) begin
        address = drain_conn1[9:2];
      end else if (grant_drain0[b]) begin
        address = drain_conn0[9:2];
      end else if (grant_read0[b]) begin
        write = 1'b0;
        address = read_conn0[9:2];
      end else if (grant_read1[b]) begin
        write = 1'b0;
        address = read_conn1[9:2];
      end else begin
        enable = 1'b0;
        write = 1'b0;
      end
    end

    // the macro inputs come from registers, so every access takes place one cycle after its grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_held <= 1'b0;
        write_held <= 1'b0;
      end else begin
        enable_held <= enable;
        write_held <= write;
      end
    end

    always_ff @(posedge clk) begin
      address_held <= address;
      write_data_held <= write_data;
    end

    rxe_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (enable_held),
      .write      (write_held),
      .address    (address_held),
      .write_data (write_data_held),
      .read_data  (bank_read[b])
    );
  end

  assign drain_grant = {|grant_drain1, |grant_drain0};
  assign read_grant = {|grant_read1, |grant_read0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_drain1 <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (contest[b]) begin
          favor_drain1[b] <= !grant_drain1[b];
        end
      end
    end
  end

  // read data is valid two cycles after the grant
  logic [1:0] grant_bank0;
  logic [1:0] grant_bank1;

  always_ff @(posedge clk) begin
    grant_bank0 <= read_conn0[1:0];
    grant_bank1 <= read_conn1[1:0];
    read_bank0 <= grant_bank0;
    read_bank1 <= grant_bank1;
  end

  assign read_data0 = bank_read[read_bank0];
  assign read_data1 = bank_read[read_bank1];

endmodule
