include = ["signoff/rxe_top.limits.toml", "signoff/rxe_top.bumps.toml"]
design = "designs/rxe_top.json"

[vars]
build = "build"
layout = "final"

[files]
synth = "$build/rxe_top/synth.v"
def = "$build/rxe_top/$layout.def"
gds = "$build/rxe_top/final.gds"

# ports that the specification leaves open, and every port in shift
[[timing.port]]
name = "*"
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/rxe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_top_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$build/views/sram/fakeram7_64x256.lib" }
model = ["views/sram/fakeram7_64x256.sv"]

[[macro]]
name = "rxe_sensor"
lef = "views/sensor/rxe_sensor.lef"
gds = "views/sensor/rxe_sensor.gds"
lib = { slow = "views/sensor/rxe_sensor_SS.lib", typical = "views/sensor/rxe_sensor_TT.lib", fast = "views/sensor/rxe_sensor_FF.lib" }
model = ["tb/rxe_sensor_stimulus_pkg.sv", "views/sensor/rxe_sensor_model.sv"]

[[macro]]
name = "rxe_parser"
lef = "$build/views/rxe_parser.lef"
gds = "$build/rxe_parser/final.gds"
lib = { slow = "$build/views/rxe_parser_slow.lib", typical = "$build/views/rxe_parser_typical.lib", fast = "$build/views/rxe_parser_fast.lib" }

[[macro]]
name = "rxe_slice"
lef = "$build/views/rxe_slice.lef"
gds = "$build/rxe_slice/final.gds"
lib = { slow = "$build/views/rxe_slice_slow.lib", typical = "$build/views/rxe_slice_typical.lib", fast = "$build/views/rxe_slice_fast.lib" }

# the partitions' SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous; it reaches the reset synchronizer and, through gates, the AXI awvalid and wvalid pins"

# the quiet pair is fed from its two bumps, on the westmost M9 strap of each net at the sensor's mid-height
[power]
mode = "func"
# each SRAM at the power that the specification fixes for its size, over a view without power
macro_mw.fakeram7_64x256 = 3.5
sources.VDDQ = [["M9", 215.464, 245.295]]
sources.VSSQ = [["M9", 218.664, 245.295]]

[[allow]]
what = "constant_output"
names = ["axi0_awaddr[0]", "axi0_awaddr[1]", "axi0_awaddr[2]", "axi0_awaddr[3]", "axi0_awaddr[4]", "axi0_awlen[4]",
         "axi0_awlen[5]", "axi0_awlen[6]", "axi0_awlen[7]", "axi0_awsize", "axi0_awburst", "axi1_awaddr[0]",
         "axi1_awaddr[1]", "axi1_awaddr[2]", "axi1_awaddr[3]", "axi1_awaddr[4]", "axi1_awlen[4]", "axi1_awlen[5]",
         "axi1_awlen[6]", "axi1_awlen[7]", "axi1_awsize", "axi1_awburst", "axi2_awaddr[0]", "axi2_awaddr[1]",
         "axi2_awaddr[2]", "axi2_awaddr[3]", "axi2_awaddr[4]", "axi2_awlen[4]", "axi2_awlen[5]", "axi2_awlen[6]",
         "axi2_awlen[7]", "axi2_awsize", "axi2_awburst", "axi3_awaddr[0]", "axi3_awaddr[1]", "axi3_awaddr[2]",
         "axi3_awaddr[3]", "axi3_awaddr[4]", "axi3_awlen[4]", "axi3_awlen[5]", "axi3_awlen[6]", "axi3_awlen[7]",
         "axi3_awsize", "axi3_awburst"]
reason = "every burst is INCR of 32-byte beats, aligned to 32 bytes, with at most 16 beats, as the AXI port section of the interface fixes"
