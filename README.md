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

The design is **not signed off**. All three levels are placed at full size,
the slice and the parser are also routed to GDS, and the top is not routed.
No whole `signoff run` has been made yet. The figures below come from the
runs recorded in [runs/](runs/README.rst): placement and testbench figures
from CI's runs on clean checkouts of commits 8dcaf92 and 8ee5c13, and routing figures
from the partitions' first route, whose record names the settings it used.
Figures from the flow's own timing, before sign-off's extraction, are
estimates.

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, placed | 714 ps, WNS no worse than -36 ps | slice 0 ps, parser 0 ps, top -203 ps | top open |
| core clock at SS, routed | 714 ps | slice +22.2 ps, parser +23.8 ps (flow timing) | top not routed |
| hold at FF, routed | 8 ps uncertainty | slice +7.9 ps, parser +7.2 ps (flow timing) | top not routed |
| router violations | none | slice 0, parser 0 | top not routed |
| write throughput, interleaved traffic | at least 0.98 of 4 x SLICE_BYTES | 1.0000 (128 bytes per cycle) | met in RTL |
| write throughput, segment runs | reported | 90.9 bytes per cycle over four slices | reported |
| alarm to stall | at most 3 cycles | 3 cycles | met in RTL |
| utilization in partitions | 58% | slice 58.1%, parser 59.6% | met at placement |
| channels between partitions | at most 10 um | widest 4.43 um | met at placement |
| sensor position, 5 um ring | (0.6 W, 0.5 H) | (0.6001 W, 0.5000 H), ring clear of cells and M1 to M4 | met at placement |
| routing layers | M1 to M6 partitions, M7 top | as set, checked | met in settings |
| clock slew at register pins | 60 ps at TT | slice 46.8 ps, parser 47.2 ps | top not built |
| SLVT share | at most 25% | parser 7.8%, slice 3.9%, top 2.4% (synthesis) | met in synthesis |
| cells | 310,000 planned | 335,573 (parser 88,214, slices 4 x 44,534, top 69,223) | over the estimate |
| mutants caught | 26 of 30, 14 of 20 control | see signoff/pending | open |
| static IR drop | 3% core, 2% quiet rail | not run | open |
| DRC, LVS, antennas, power | none | not run | open |

``SLICE_BYTES`` is 32, the top of its range. The slices come to 44,534 cells
against 55,000 planned, the parser to 88,214 against 60,000 and the top to
69,223 against 30,000: the total is 8% over the plan while each level is
far from its own estimate, and no function was cut or padded to move it.

Closed: the interface, the specification and review table, the protocol
models, the RTL of every level, the testbench with its reference model and
the models' counterexamples, the sensor views, the constraints by mode, the
floorplan, power grid, clock tree and routing scripts, placement of every
level within 5% of the period except the top, routing of both partitions,
and CI. Open: the top's timing at placement and everything from its clock
tree on, the surviving mutants, the AXI pin registers' clock gates (their
output path leaves the east budget no room), coverage, the whole sign-off
runs and IR drop. Every open item stands in `signoff/pending` with its
figure.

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
