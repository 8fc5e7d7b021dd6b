module rxe_sensor (
  input  logic       clk,
  input  logic [3:0] trim,
  output logic [9:0] temp,
  output logic       alarm
);

  import rxe_sensor_stimulus_pkg::*;

  always_ff @(posedge clk) begin
    temp <= temp_code;
    alarm <= alarm_level;
    trim_seen <= trim;
  end

endmodule
