kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = "axi*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "sts_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[goal]]
figure = "write_throughput_ratio"
value = "bench_write_bytes_per_cycle / (4 * bench_slice_bytes)"
min = 0.98

# outline at RTL freeze: both partitions at 58% utilization, the strip, the sensor band and channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 191000

[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.295
max = 1.305
