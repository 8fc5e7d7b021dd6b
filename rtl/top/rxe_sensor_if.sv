module rxe_sensor_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       trim_write,
  input  logic [3:0] trim_data,
  output logic [3:0] sensor_trim,
  input  logic [9:0] sensor_temp,
  input  logic       sensor_alarm,
  output logic [9:0] temp,
  output logic       alarm_now,
  output logic       alarm
);

  // SENSOR_TRIM stands beside the sensor pins, for their 45 ps setup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_trim <= 4'd0;
      alarm_now <= 1'b0;
    end else begin
      if (trim_write) begin
        sensor_trim <= trim_data;
      end
      alarm_now <= sensor_alarm;
    end
  end

  always_ff @(posedge clk) begin
    temp <= sensor_temp;
  end

  // the stall registers of every level take the alarm pin unregistered
  assign alarm = sensor_alarm;

endmodule
