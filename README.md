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

**Release 1.0 is commit 25d24dc.** `make signoff` with the release bars
(`--release`: nothing may stand open, and the main figures must lie within
2% of the [record](runs/signoff.csv)) was run whole from a clean clone of it
with an empty build folder ([record](runs/release_1_0.rst)): every level was
synthesized, laid out to GDS and signed off in both modes, and then the
project's own checks ran in sequence on its build folder. `make handoff`
then built and read back every level's views in the same clone
([hand-off record](runs/handoff.rst)). All figures below come from that run
unless the row says otherwise. Sign-off figures are from extracted
parasitics; paths and power that touch the SRAMs and the sensor rest on
typical-only views and are estimates.

**All three levels are signed off at the release bars**: `SIGNOFF PASS` for
`rxe_parser`, `rxe_slice` and `rxe_top` with `--release`, the record check
passed at each, and every one of the project's own checks passed. Three
testbench runs outside the interface's stated late-load traffic still fail
as listed misses (see Open below); they are the project's own runs, outside
sign-off's run list. CI (`bash .ci/run`) on a clean clone of commit 5f27000,
the release with the later testbench commit and records on top, gave
26 passed, 0 failed and the same 3 open.

The RTL changed after the freeze of commit b920974, for the failing
`late_load` testbench run: command loads are now ordered behind the payload
accepted before them by fences in the gearbox streams, and a load waits for
its slot's pending completion (design review, Command order against
buffered payload). Bench, coverage, mutants and equivalence ran again at
every level on that RTL.

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, placed | 714 ps, WNS no worse than -36 ps | WNS 0.00 ps at every level (CI's placed-slack check, clean checkout of commit 5f27000) | met |
| setup at SS, routed (sign-off) | 0 ps | slice +10.7 ps, parser +33.2 ps, top +6.2 ps | met |
| hold at FF, routed (sign-off) | 0 ps | slice +14.6 ps, parser +9.2 ps, top +5.7 ps | met |
| whole sign-off run at the release bars | SIGNOFF PASS with `--release`, figures within 2% of the record | `SIGNOFF PASS` at all three levels (29, 29 and 30 checks passed), record check passed at each | met |
| router violations | none | 0 at every level | met |
| write throughput, interleaved traffic | at least 0.98 of 4 x SLICE_BYTES | 1.0000 (128 bytes per cycle) | met in RTL |
| write throughput, segment runs | reported | 90.9 bytes per cycle over four slices | reported |
| alarm to stall | at most 3 cycles | 3 cycles (alarm check) | met |
| die outline | parser 32,700, slice 24,700, top 191,000 um², top height/width 1.295 to 1.305 | 31,782, 23,983 and 185,152 um², 1.2999 | met |
| channels between partitions | at most 10 um | widest 4.43 um | met |
| sensor position, 5 um ring | (0.6 W, 0.5 H) | (0.6001 W, 0.5000 H), ring free of cells and of M1 to M4 wiring | met |
| clock slew at register pins | 60 ps at TT | own check: top 42.4 ps, parser 43.2 ps, slice 45.7 ps | met |
| SLVT share | at most 25% | parser 10.0%, slice 6.5%, top 11.9% (routed) | met |
| static IR drop, core | 1.5% per level | parser 1.07%, slice 1.13%, top 1.41% `VDD`, 1.36% `VSS` | met |
| static IR drop, quiet rail | 2% | 0.24% `VDDQ`, 0.21% `VSSQ` (quiet-rail check) | met |
| coverage | 90% of lines and branches | parser 99.8/98.3%, slice 99.8/99.7%, top 99.8/99.2% | met |
| mutants caught | 26 of 30, 14 of 20 control | parser 27 and 18, slice 27 and 18, top 29 and 18 (top 29 and 20 with the testbench of commit 441f23a, sign-off mutants check alone) | met |
| scan chains | every chain shifts | 8, 8 and 48 chains shift in the netlist simulation | met |
| control outputs known after reset | no unknown | all levels' netlists, four-state | met |
| flat timing across both levels | 0 ps | no path misses in either mode; worst crossing +26.8 ps setup, +16.6 ps hold ([record](runs/flat_timing.rst)) | met |
| power at TT, workload | reported | parser 100.9 mW, slice 47.9 mW, top with all levels 416.9 mW (estimate: typical-only SRAM and sensor views) | reported |
| cells | 310,000 planned | 342,268 after synthesis (parser 88,226, slices 4 x 45,802, top 70,834) | over the estimate |

`SLICE_BYTES` is 32, the top of its range. The slices come to 45,802 cells
against 55,000 planned, the parser to 88,226 against 60,000 and the top to
70,834 against 30,000 (sign-off's synthesized counts): the total is
10% over the plan while each level is far from its own estimate, and no
function was cut or padded to move it.

Closed in this round: release 1.0 itself (the release run and its
hand-off views), and the flow's own finish report of the top, which now
reads the extracted wires for each corner and the constraints again on
them, so that CI's routed check of the top reads +2.40 ps of setup where it
read -1.42 ps (the layouts did not change). After the release, commit
441f23a added the cache order check to the testbench (at the end of the
`headers` run), which catches the top's mutant survivors 92 and 108, the
parser cache's victim choice, in sign-off's mutants check (20 of 20
control mutants); the RTL and the layouts are those of the release.

Open, each listed in `signoff/pending` or in the run records:

- The late-load rule holds only while the command's last beat leaves the
  parser within about 23 cycles. A beat that waits in a parser port stalled
  by a slice's full gearbox, or behind a beat of many PDU headers, reaches
  the gearbox behind the load's fence, and the load replaces the command.
  The interface states the traffic under which the rule holds. Three
  testbench runs outside it fail and are listed misses
  (`late_load_full`, `late_load_shared`, `late_load_passes`); closing them
  needs a parser output that marks the beats accepted before a load.
- Mutant survivors that no port test sees are argued in the
  [testbench plan](tb/README.rst).
- 26,134 of the top's 113,871 placed cells are hold buffers, 11,318 of them
  only on shift paths into scan inputs. The ECO stage's hold repair had 33
  ends under its 7 ps margin but went on until nearly every end was over
  11 ps, with 1,030 buffers where the worst end had passed the margin
  after 62
  ([release record](runs/release_1_0.rst)).
- Interior pins of the top's clock tree read up to 142.5 ps at TT; only
  register clock pins are judged (42.4 ps against 60 ps).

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
| `make ci` | lock, design, bench, coverage and mutants checks at every level, every level routed at full size, the router's violations and routed slack, equivalence of the routed netlists, early sign-off, macro, supply, floorplan and placed-slack checks, and the listed misses (21 minutes on commit 5f27000, [record](runs/routed_ci.rst)) |
| `make synth`, `make place` | synthesis and placement of every level, into `build/` |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make views` | the sensor's views from their generator |
| `make signoff` | every level rebuilt to GDS, signed off whole with `--record`, then the project's own checks |
| `make flat-timing`, `make scan-sim`, `make xsim` | flat timing, scan shift and four-state reset simulations of the final netlists |
| `make budget-table` | the specification's table of final partition budgets beside flat timing's worst crossings, from `make flat-timing`'s report |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC from its final layout into `build/handoff/`, read back in the timer (`readback.txt`) |

`build/` holds every result and is not committed; a stage is redone when the
content of its inputs changes.
