# Hagenia-RXE

Hagenia-RXE is the NVMe/TCP receive engine of a dual-port 400GbE storage NIC.
It takes in-order TCP payload from the offload engine on two 512-bit streams,
frames NVMe/TCP PDUs, checks their header and data digests, and writes
H2CData payload to host memory through four 256-bit AXI4 write masters, with a
T10 protection field inserted after every 512- or 4,096-byte block. It is
built on ASAP7 for 1.4 GHz as a top level with one parser partition, four
slice partitions, 28 SRAMs and the analog team's thermal and droop sensor.

<img src="runs/pictures/rxe_top_routed_small.png" alt="routed top level" width="180">

The picture is the routed top: the parser on the west edge, the strip with
the gearboxes and their SRAM pairs, the four slices on the east edge and the
sensor band between slices 1 and 2.

## Status

`make signoff` was run whole from a clean checkout of commit 3a57a0b
(2 hours 56 minutes, [record](runs/release_signoff.rst)): every level was
synthesized, laid out to GDS and signed off in both modes, and the
project's own checks ran. The partitions are signed off: `rxe_parser` and
`rxe_slice` each have `SIGNOFF PASS`. The top has `SIGNOFF OPEN`: every
check passes but one `tool:` item (port buffers), so it is **not signed
off**. One of the project's own checks fails at the top: clock slew at TT,
3 register clock pins at 60.06 ps against 60 ps on the flow's extraction,
where sign-off's own extraction reads 58.3 ps and passes. All figures below
come from that run unless the row says otherwise. Sign-off figures are from
extracted parasitics; paths and power that touch the SRAMs rest on
typical-only views and are estimates. RTL freeze is declared at commit
b920974, and no RTL has changed since.

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, placed | 714 ps, WNS no worse than -36 ps | within the limit at every level (CI on a clean checkout of commit 3a57a0b) | met |
| setup at SS, routed (sign-off) | 0 ps | slice +17.4 ps, parser +21.0 ps, top +8.0 ps | met |
| hold at FF, routed (sign-off) | 0 ps | slice +0.4 ps, parser +5.8 ps, top +9.4 ps | met |
| whole sign-off run | SIGNOFF PASS | slice PASS, parser PASS, top OPEN (port buffers, a `tool:` row) | top open |
| router violations | none | 0 at every level | met |
| write throughput, interleaved traffic | at least 0.98 of 4 x SLICE_BYTES | 1.0000 (128 bytes per cycle) | met in RTL |
| write throughput, segment runs | reported | 90.9 bytes per cycle over four slices | reported |
| alarm to stall | at most 3 cycles | 3 cycles (alarm check) | met |
| channels between partitions | at most 10 um | widest 4.43 um | met |
| sensor position, 5 um ring | (0.6 W, 0.5 H) | (0.6001 W, 0.5000 H), ring free of cells and of M1 to M4 wiring | met |
| clock slew at register pins | 60 ps at TT | sign-off: top 58.3 ps, partitions pass; own check: partitions pass, top 60.06 ps at 3 pins | top open (own check) |
| SLVT share | at most 25% | parser 6.8%, slice 8.0%, top 9.3% (routed) | met |
| static IR drop, core | 1.5% per level | slice and parser pass; top 1.38% `VDD`, 1.33% `VSS` | met |
| static IR drop, quiet rail | 2% | 0.24% `VDDQ`, 0.21% `VSSQ` (quiet-rail check) | met |
| coverage | 90% of lines and branches | passed in every level's sign-off (99.6 to 99.8% lines, 98.4 to 99.7% branches at freeze) | met |
| mutants caught | 26 of 30, 14 of 20 control | passed at every level | met |
| scan chains | every chain shifts | 8, 8 and 48 chains shift in the netlist simulation | met |
| control outputs known after reset | no unknown | all levels' netlists, four-state | met |
| flat timing across both levels | 0 ps | no setup or hold miss in either mode; worst crossing +19.9 ps setup, +7.8 ps hold | met |
| cells | 310,000 planned | 336,962 after synthesis (parser 88,224, slices 4 x 44,797, top 69,550) | over the estimate |

`SLICE_BYTES` is 32, the top of its range. The slices come to 44,797 cells
against 55,000 planned, the parser to 88,224 against 60,000 and the top to
69,550 against 30,000 (sign-off's synthesized counts): the total is 9% over
the plan while each level is far from its own estimate, and no function was
cut or padded to move it.

Closed: the interface, specification and review table, the protocol models,
the RTL of every level, the testbench and its reference model, the sensor
views, the constraints by mode with the partitions' rebudget, the floorplan,
power grid, clock trees and routing of every level to GDS, the top's ECO
stage after routing, the partitions' sign-off, the top's timing, slew and
static drop in sign-off, flat timing, the scan shift and four-state netlist
simulations, the other project's own checks and CI. The records are in
[runs/](runs/README.rst): the [whole run](runs/release_signoff.rst) and the
[top grid record](runs/top_grid.rst), which traces the `VSS` drop at the
slices to the M7 strap and bump columns beside their tap line.

Open, each listed in `signoff/pending` or in the run records:

- Sign-off's port-buffer item at the top, whose 2,440 ports are the
  partitions' own pins with their buffers inside (a `tool:` row; the
  partitions' own port-buffer checks, which pass, stand in). It was tried
  again on the new top with the same result.
- The project's clock-slew check at the top: 3 clock pins of `g_gearbox[0]`
  registers at 60.04 to 60.06 ps at TT against 60 ps (44.2 ps before the M7
  pairs moved). All three hang on one leaf buffer behind a gearbox clock
  gate, which drives 64 pins over 123 um of wire; no fix has landed.
- Under write back-pressure a command load can overtake that command's last
  beats, which still wait in the gearbox and the slice's input, and so
  replace a command whose last beat was accepted 16 or more cycles before,
  which the interface forbids. The testbench's `late_load` test shows it and
  is run in CI as a listed miss. No fix has landed.

## Documents

The [Hagenia-RXE specification](doc/index.rst) is the plan, with the
floorplan, clocking, budgets and the units' own sections. The
[Hagenia-RXE interface](doc/interface.rst) gives what is seen at the ports
and registers, the [design review](doc/design_review.rst) the review table,
and the [testbench plan](tb/README.rst) the runs and what each covers.

## Building

The project needs the machine's `signoff` command, which is its sign-off,
the OpenROAD-flow-scripts platform for ASAP7 in `$FLOW_HOME`, Verilator, and
the team's synthesis, layout, simulation and equivalence tools, which are
reached only through [tools/](tools/README.rst). Only a `SIGNOFF PASS` from
`signoff` counts as signed off.

| command | does |
|---|---|
| `bash .ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants checks at every level, every level routed at full size, the router's violations and routed slack, equivalence of the routed netlists, early sign-off, macro, supply, floorplan and placed-slack checks on the placed layouts, and the known miss |
| `make synth`, `make place` | synthesis and placement of every level, into `build/` |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make views` | the sensor's views from their generator |
| `make signoff` | every level rebuilt to GDS, signed off whole with `--record`, then the project's own checks |
| `make flat-timing`, `make scan-sim`, `make xsim` | flat timing, scan shift and four-state reset simulations of the final netlists |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC from its final layout into `build/handoff/`, read back in the timer (`readback.txt`) |

`build/` holds every result and is not committed; a stage is redone when the
content of its inputs changes.
