package rxe_sensor_stimulus_pkg;

  // driven by the testbench
  logic [9:0] temp_code = 10'd0;
  logic alarm_level = 1'b0;

  // written by the sensor model
  logic [3:0] trim_seen;

endpackage
