set block [ord::get_db_block]
set sensor [lindex [lmap inst [$block getInsts] { \
  if { [[$inst getMaster] getName] != "rxe_sensor" } continue; set inst }] 0]
set sensor_name [$sensor getName]

# core rails for cells, SRAMs and partitions, and the sensor's own quiet pair
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDQ -inst_pattern "^[string map {. \\. [ \\[ ] \\]} $sensor_name]\$" \
  -pin_pattern {^VDDQ$} -power
add_global_connection -net VSSQ -inst_pattern "^[string map {. \\. [ \\[ ] \\]} $sensor_name]\$" \
  -pin_pattern {^VSSQ$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDDQ VSSQ}

# top grid: cell rails and M5, M6 straps in the strip and band, M7 over everything, M8 and M9 to the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The rows west of the gearbox SRAMs end at x 114.64 um. This offset puts an M5 pair inside their
# ends, where a strap 0.14 um past the row end had left 5 um of thin rail under the SRAMs' clock buffers.
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.82
add_pdn_stripe -grid core -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M8 and M9 carry the current sideways from the bumps, and M9 is thin, so M9 runs at 7.2 um and
# M8 at 10.8 um. Denser M8, or M7 at 5.4 um, cost the top 20 to 40 ps on its M7 wires.
# The drop analysis feeds each partition at the middle of its M6 pin straps (x 261.954 um for every
# slice). The pair of M7 straps stands astride that line, 0.128 um apart, so that each net has a strap
# 0.336 um from it; with 0.544 um between them the VSS strap stood 1.414 um away, and the thin M6 pin
# between them added about 4.5 mV to the slices' VSS drop.
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.338
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width 1.6 -spacing 1.6 -pitch 7.2 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the deck wants more V6 and V8 spacing than the technology LEF
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions take the M7 straps on their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {rxe_parser rxe_slice} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# gearbox SRAMs take the M5 straps on their M4 rails
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

# sensor: quiet straps on M7 to M9 over its own M6 pins, fed from two bumps above it
define_pdn_grid -name quiet -voltage_domains CORE -macro -instances $sensor_name \
  -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
add_pdn_stripe -grid quiet -layer M7 -nets {VDDQ VSSQ} -width 0.544 -spacing 0.544 -pitch 2.176 -offset 1.0
add_pdn_stripe -grid quiet -layer M8 -nets {VDDQ VSSQ} -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid quiet -layer M9 -nets {VDDQ VSSQ} -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_connect -grid quiet -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid quiet -layers {M7 M8}
add_pdn_connect -grid quiet -layers {M8 M9} -cut_pitch {0.114 0.114}
