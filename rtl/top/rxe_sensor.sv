module rxe_sensor (
  input  logic       clk,
  input  logic [3:0] trim,
  output logic [9:0] temp,
  output logic       alarm
);

endmodule
