package rxe_pkg;

  // sizing
  localparam int SLICE_BYTES = 32;
  localparam int SLICE_BITS = 8 * SLICE_BYTES;
  localparam int SLICE_COUNT = 4;
  localparam int PORT_BYTES = 64;
  localparam int AXI_BYTES = 32;

  // reset and clear sweep
  localparam int CLEAR_CYCLES = 256;

  // gearbox credits
  localparam int GEARBOX_CREDITS = 64;

  // payload stream beat kinds
  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_OFFSET = 2'd1;
  localparam logic [1:0] KIND_VERDICT = 2'd2;
  localparam logic [1:0] KIND_FENCE = 2'd3;

  // verdicts
  localparam logic [1:0] VERDICT_GOOD = 2'd0;
  localparam logic [1:0] VERDICT_DIGEST = 2'd1;
  localparam logic [1:0] VERDICT_ABORT = 2'd2;

  // completion codes
  localparam logic [3:0] CODE_GOOD = 4'd0;
  localparam logic [3:0] CODE_DIGEST_ERROR = 4'd1;
  localparam logic [3:0] CODE_ABORTED = 4'd2;
  localparam logic [3:0] CODE_OFFSET_ERROR = 4'd3;
  localparam logic [3:0] CODE_COMMAND_ERROR = 4'd4;
  localparam logic [3:0] CODE_WRITE_ERROR = 4'd5;
  localparam logic [3:0] CODE_LENGTH_ERROR = 4'd6;

  // reject reasons
  localparam logic [3:0] REJECT_SLOT_IDLE = 4'd1;
  localparam logic [3:0] REJECT_CONN_MISMATCH = 4'd2;

  // status word types
  localparam logic [3:0] STATUS_COMPLETION = 4'd1;
  localparam logic [3:0] STATUS_READ = 4'd2;
  localparam logic [3:0] STATUS_REJECT = 4'd3;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONN_CTRL = 16'h0004;
  localparam logic [15:0] REG_SENSOR_TRIM = 16'h0008;
  localparam logic [15:0] REG_SENSOR_TEMP = 16'h000C;
  localparam logic [15:0] REG_ALARM = 16'h0010;
  localparam logic [15:0] REG_HDGST_ERRORS = 16'h0020;
  localparam logic [15:0] REG_DDGST_ERRORS = 16'h0024;
  localparam logic [15:0] REG_CONN_ERRORS = 16'h0028;
  localparam logic [15:0] REG_OTHER_PDUS = 16'h002C;
  localparam logic [15:0] REG_BAD_TTAGS = 16'h0030;
  localparam logic [15:0] REG_CLOSED_BEATS = 16'h0034;
  localparam logic [15:0] REG_BAD_BEATS = 16'h0038;
  localparam logic [31:0] ID_VALUE = 32'h52584531;

  // event bits, in counter order
  localparam int EVENT_HDGST = 0;
  localparam int EVENT_DDGST = 1;
  localparam int EVENT_CONN = 2;
  localparam int EVENT_OTHER = 3;
  localparam int EVENT_BAD_TTAG = 4;
  localparam int EVENT_CLOSED = 5;
  localparam int EVENT_BAD_BEAT = 6;
  localparam int EVENT_COUNT = 7;

  // NVMe/TCP
  localparam logic [7:0] PDU_H2C_DATA = 8'h06;

endpackage
