# Hagenia-RXE

Hagenia-RXE is the NVMe/TCP receive engine of a dual-port 400GbE storage NIC.
It takes in-order TCP payload from the offload engine on two 512-bit streams,
frames NVMe/TCP PDUs, checks their header and data digests, and writes
H2CData payload to host memory through four 256-bit AXI4 write masters, with a
T10 protection field inserted after every 512- or 4,096-byte block. It is
built on ASAP7 for 1.4 GHz as a top level with one parser partition, four
slice partitions, 28 SRAMs and the analog team's thermal and droop sensor.

<img src="runs/pictures/rxe_top_placed_small.png" alt="placed top level" width="180">

The picture is the placed top: the parser on the west edge, the strip with
the gearboxes and their SRAM pairs, the four slices on the east edge and the
sensor band between slices 1 and 2.

## Status

The design is **not signed off**. All three levels are placed at full size;
the clock trees, routing, GDS and the sign-off run are not done. Figures come
from the runs recorded in [runs/](runs/README.rst), on the RTL and scripts of
the commit that added each record.

| target | limit | measured | state |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 714 ps | placed WNS -163 ps (slice), -116 ps (parser), -988 ps (top) | open |
| write throughput, interleaved traffic | 0.98 of 4 x SLICE_BYTES | 0.5075 (RTL testbench) | open: gearbox SRAM schedule |
| write throughput, segment runs | reported | 60.8 bytes per cycle | reported |
| alarm to stall | 3 cycles | 3 cycles (RTL testbench) | met in RTL |
| utilization in partitions | 58% | 59.2% slice, 59.0% parser | met at placement |
| channels between partitions | at most 10 um | checked by the floorplan check | met at placement |
| sensor position and 5 um ring | (0.6 W, 0.5 H) | (0.6000 W, 0.5000 H), ring clear | met at placement |
| routing layers | M1-M6 partitions, M7 top | set in the flow | met in settings |
| cells | 310,000 planned | 340,776 (parser 86,310, slices 4 x 41,485, top 88,526) | top over its estimate |
| SLVT share | at most 25% | 11.6% parser, 5.4% slice, 3.0% top (synthesis) | met in synthesis |
| static IR drop | 3% core, 2% quiet rail | not run | open |
| hold at FF, DRC, LVS, antennas | none | not run | open |

Closed: the interface, the specification and review table, the protocol
models, the full RTL at every level, the testbench with its reference model,
the sensor views, the constraints by mode, the floorplan and power grid
scripts, placement at every level, and CI. Open: timing at 714 ps, the
workload throughput, three testbench runs that fail on slice faults being
fixed (digests, tags, slots), and everything from the clock tree on. The
rows of `signoff/pending` list each open item with its figure.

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
| `make ci` | lock, design and bench checks at every level, placement at full size, early sign-off, macro and supply checks, equivalence and the floorplan checks |
| `make synth`, `make place` | synthesis and placement of every level, into `build/` |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make views` | the sensor's views from their generator |
| `make signoff` | every level rebuilt to GDS and signed off (not yet run) |

`build/` holds every result and is not committed; a stage is redone when the
content of its inputs changes.
