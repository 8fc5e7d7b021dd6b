include = "signoff/rxe_parser.limits.toml"
design = "designs/rxe_parser.json"

[vars]
build = "build"
layout = "final"

[files]
synth = "$build/rxe_parser/synth.v"
def = "$build/rxe_parser/$layout.def"
gds = "$build/rxe_parser/final.gds"

# partition budgets, as constraints/budgets.tcl derives them
# the input streams are the die's west pins, with the top's 285 ps
[[timing.port]]
name = "rx*"
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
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
sdc = ["constraints/rxe_parser.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxe_parser_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { typical = "$build/views/sram/fakeram_256x64.lib" }

# macros of the rest of the design, which the top-level bench needs
[[macro]]
name = "fakeram_256x128"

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

# The IR analysis takes each SRAM at the power that the specification fixes for its size. Sign-off adds
# this to the Liberty power, so the SRAM views above are copies without power (make sram-power-views).
[power]
macro_mw.fakeram_256x64 = 2.5
