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

`make signoff` was run whole from a clean checkout of commit 509ea4b
([record](runs/closing_signoff.rst)): every level was synthesized, laid out
to GDS and signed off in both modes, and the project's own checks ran on its build folder. All
figures below come from that run unless the row says otherwise. Sign-off
figures are from extracted parasitics; paths and power that touch the SRAMs
rest on typical-only views and are estimates. The partitions are signed off (`SIGNOFF PASS` for `rxe_parser` and `rxe_slice`). The top is **not signed off**: its sign-off fails on two single ends of its slack check, 0.44 ps of setup on a command port path and 1.18 ps of hold at a gearbox SRAM write-data pin, and every other check of it passes.

The RTL changed after the freeze of commit b920974, for the failing
`late_load` testbench run: command loads are now ordered behind the payload
accepted before them by fences in the gearbox streams, and a load waits for
its slot's pending completion (design review, Command order against
buffered payload). Bench, coverage, mutants and equivalence ran again at
every level in this run.

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, placed | 714 ps, WNS no worse than -36 ps | within the limit at every level (CI on a clean checkout of commit 509ea4b) | met |
| setup at SS, routed (sign-off) | 0 ps | slice +10.7 ps, parser +33.2 ps, top -0.4 ps (one end) | top open |
| hold at FF, routed (sign-off) | 0 ps | slice +14.6 ps, parser +9.2 ps, top -1.2 ps (one end) | top open |
| whole sign-off run | SIGNOFF PASS | slice PASS, parser PASS, top `SIGNOFF FAIL` (28 passed, slack failed) | top open |
| router violations | none | 0 at every level | met |
| write throughput, interleaved traffic | at least 0.98 of 4 x SLICE_BYTES | 1.0000 (128 bytes per cycle) | met in RTL |
| write throughput, segment runs | reported | 90.9 bytes per cycle over four slices | reported |
| alarm to stall | at most 3 cycles | 3 cycles (alarm check) | met |
| die outline | parser 32,700, slice 24,700, top 191,000 um², top height/width 1.295 to 1.305 | 31,782, 23,983 and 185,152 um², 1.2999 | met |
| channels between partitions | at most 10 um | widest 4.43 um | met |
| sensor position, 5 um ring | (0.6 W, 0.5 H) | (0.6001 W, 0.5000 H), ring free of cells and of M1 to M4 wiring | met |
| clock slew at register pins | 60 ps at TT | own check: top 42.4 ps, parser 43.2 ps, slice 45.7 ps | met |
| SLVT share | at most 25% | parser 10.0%, slice 6.5%, top 12.0% (routed) | met |
| static IR drop, core | 1.5% per level | parser 1.07%, slice 1.13%, top 1.41% | met |
| static IR drop, quiet rail | 2% | 0.24% `VDDQ`, 0.21% `VSSQ` (quiet-rail check) | met |
| coverage | 90% of lines and branches | parser 99.8/98.3%, slice 99.8/99.7%, top 99.8/99.2% | met |
| mutants caught | 26 of 30, 14 of 20 control | parser 27 and 18, slice 27 and 18, top 29 and 18 | met |
| scan chains | every chain shifts | 8, 8 and 48 chains shift in the netlist simulation | met |
| control outputs known after reset | no unknown | all levels' netlists, four-state | met |
| flat timing across both levels | 0 ps | every boundary group positive (worst crossing +26.1 ps setup, +16.5 ps hold); the top's own command port paths read -5.8 ps (six ends in `u_command_dist.u_skid`, TNS -18.6 ps); hold met | open |
| cells | 310,000 planned | 342,268 after synthesis (parser 88,226, slices 4 x 45,802, top 70,834) | over the estimate |

`SLICE_BYTES` is 32, the top of its range. The slices come to 45,802 cells
against 55,000 planned, the parser to 88,226 against 60,000 and the top to
70,834 against 30,000 (sign-off's synthesized counts): the total is
10% over the plan while each level is far from its own estimate, and no
function was cut or padded to move it.

Closed in this round: the command fences for late loads, a buffer at every
offload-engine and AXI port of the top in columns beside the partitions
with the partitions' die-pin budgets set again from flat timing, the top's
clock slew, the parser's placed slack, the partitions' hold margin, CI
through routing at every level with equivalence of the routed netlists and
coverage ([CI record](runs/routed_ci.rst)), and the locked outline goals.
`make handoff` writes every level's hand-off views and reads them back
([draft record](runs/handoff.rst), on the layouts of commit 800ee29).

Open, each listed in `signoff/pending` or in the run records:

- The late-load rule holds only while the command's last beat leaves the
  parser within about 23 cycles. A beat that waits in a parser port stalled
  by a slice's full gearbox, or behind a beat of many PDU headers, reaches
  the gearbox behind the load's fence, and the load replaces the command.
  The interface states the traffic under which the rule holds. Three
  testbench runs outside it fail and are listed misses
  (`late_load_full`, `late_load_shared`, `late_load_passes`); closing them
  needs a parser output that marks the beats accepted before a load.
- The flow's own final report of the top reads -0.26 ps of setup, where
  the ECO's extraction read +1.3 ps and sign-off -0.4 ps (one end).
- Mutant survivors that no port test sees are argued in the
  [testbench plan](tb/README.rst); two at the top (the parser cache's
  victim choice) change only the timing of `rxN_ready`, which the interface
  does not bound, and have no case.
- The top's two sign-off slack ends, listed in `signoff/pending`: the
  setup end is one of the `cmd_data` paths that flat timing also reads
  short, at the corner of `u_slice_0` where two trial layouts overflowed
  at global route; the hold end is a gearbox SRAM pin with a typical-only
  view. A trial of a higher ECO aim made setup worse and was not kept.
- The RTL change redrew the slice's mutants, and two new survivors (the
  resets of `spare_valid` and of the slot context's `recent`) have no case
  or argument yet.
- Release 1.0 and the hand-off record from the final layouts.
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
| `make ci` | lock, design, bench, coverage and mutants checks at every level, every level routed at full size, the router's violations and routed slack, equivalence of the routed netlists, early sign-off, macro, supply, floorplan and placed-slack checks, and the listed misses (30 minutes) |
| `make synth`, `make place` | synthesis and placement of every level, into `build/` |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make views` | the sensor's views from their generator |
| `make signoff` | every level rebuilt to GDS, signed off whole with `--record`, then the project's own checks |
| `make flat-timing`, `make scan-sim`, `make xsim` | flat timing, scan shift and four-state reset simulations of the final netlists |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC from its final layout into `build/handoff/`, read back in the timer (`readback.txt`) |

`build/` holds every result and is not committed; a stage is redone when the
content of its inputs changes.
