include = "signoff/rxe_slice.limits.toml"
design = "designs/rxe_slice.json"

[vars]
build = "build"
layout = "final"

[files]
synth = "$build/rxe_slice/synth.v"
def = "$build/rxe_slice/$layout.def"
gds = "$build/rxe_slice/final.gds"

# partition budgets, as constraints/budgets.tcl derives them
# the AXI ports are the die's east pins, with the top's 355 ps
[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/rxe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "$build/views/sram/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "$build/views/sram/fakeram_256x64.lib" }

# macros of the rest of the design, which the top-level bench needs
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["views/sram/fakeram7_64x256.sv"]

[[macro]]
name = "rxe_sensor"
lef = "views/sensor/rxe_sensor.lef"
gds = "views/sensor/rxe_sensor.gds"
lib = { slow = "views/sensor/rxe_sensor_SS.lib", typical = "views/sensor/rxe_sensor_TT.lib", fast = "views/sensor/rxe_sensor_FF.lib" }
model = ["tb/rxe_sensor_stimulus_pkg.sv", "views/sensor/rxe_sensor_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize", "axi_awburst"]
reason = "every burst is INCR of 32-byte beats, aligned to 32 bytes, with at most 16 beats, as the AXI port section of the interface fixes"

[[allow]]
what = "unread_input"
names = ["cmd_data[124]", "cmd_data[126]", "cmd_data[127]"]
reason = "bit 124 is reserved in both command beats, and bits 127:126 select the slice and are cleared at the top"

# The IR analysis takes each SRAM at the power that the specification fixes for its size. Sign-off adds
# this to the Liberty power, so the SRAM views above are copies without power (make sram-power-views).
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
