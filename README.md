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

**Release 1.1 is commit c075c47** (tag `release-1.1`), signed off at the
release bars. `make -j 3 signoff SIGNOFF_ARGS="--release -j 10"` was run
whole from a clean clone of it with an empty build folder and an empty home
folder ([release record](runs/release_1_1.rst)): every level was
synthesized, laid out to GDS and signed off in both modes, each level's
figures were compared with the record in `runs/signoff.csv`, then the
project's own checks ran on its build folder. It gave `SIGNOFF PASS` for
`rxe_parser`, `rxe_slice` and `rxe_top` with the record check passing at
each, every own check passed, make ended with exit 0 after 2 hours 9
minutes, and `signoff/pending` is empty. `make handoff` in the same clone then wrote
every level's hand-off views and read them back: PASS at every level in both
modes at SS, TT and FF, in 19 minutes ([hand-off record](runs/handoff.rst)).

The record was written by the same command with `--record` on commit
c8c3ab5, which differs from c075c47 in documents and records only; the two
runs gave the same layouts byte for byte and the same sign-off figures. All
figures below come from those runs unless the row says otherwise. Sign-off
figures are from extracted parasitics; paths and power that touch the SRAMs
and the sensor rest on typical-only views and are estimates.

CI (`bash .ci/run`) on a clean clone of commit fe868fa, which adds the
release records to c075c47, gave 26 passed, 0 failed and none open in 16
minutes ([CI record](runs/routed_ci.rst)). Later commits add a flow setting
that is off by default (`SCAN_LEAF_ORDER`), a study script and records; CI
on a clean clone of commit c9a9074 gave 26 passed, 0 failed, and final
layouts equal to the release's byte for byte. Release 1.0 is commit 25d24dc,
the design before the load marks ([release record](runs/release_1_0.rst)).

Changed since release 1.0, each closed in release 1.1:

- Load marks. The parser carries a mark of each load through its ports
  and answers when every beat accepted before the load has left it, which
  closed the three late-load misses of release 1.0 (design review, Load
  marks through the parser; [record](runs/load_marks.rst)). The RTL
  changed twice after the freeze of commit b920974 for these runs, and
  bench, coverage, mutants and equivalence ran again at every level.
- Clock-path limit. Every level's constraints limit the transition on
  clock paths to 70 ps in both modes, so the hand-off constraints carry it
  to chip integration. The trees keep every wire between two of their
  cells under 60 um, and the clock slew check holds every pin of every tree
  to 70 ps at SS, TT and FF. On the layouts of commit aa199df the check
  failed at every level (99.8, 85.1 and 97.5 ps at SS). In the top
  layouts that followed, the placer put command stages into the margins
  and channels over the slices, and their wires back to the slices'
  command pins overflowed or missed setup, so the top's floorplan now has
  no rows there ([record](runs/clock_path_limit.rst)).
- The last parser mutant survivor (`frame_picked` stuck at 1) is caught by
  the new testbench case P8.
- The layout flows run serially inside a parallel make, so `make -j 3
  signoff` works (see Building).

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, placed | 714 ps, WNS no worse than -36 ps | WNS 0.00 ps at every level (placed-slack check on the run's placements) | met |
| setup at SS, routed (sign-off) | 0 ps | slice +10.8 ps, parser +34.8 ps, top +20.0 ps | met |
| hold at FF, routed (sign-off) | 0 ps | slice +7.6 ps, parser +5.3 ps, top +7.3 ps | met |
| whole sign-off run | SIGNOFF PASS at every level, own checks pass, nothing pending | `SIGNOFF PASS` at all three levels with `--release` (29, 29 and 30 checks passed, the record check among them), every own check passed | met |
| router violations | none | 0 at every level | met |
| late-load rule (interface, Commands) | a load accepted after the cycle of a command's last beat never replaces it, under any back-pressure | the `late_load` run and its eight parts pass, with loads 16 to 40 cycles after the last beat. `fence_order` places beat B within 3 cycles of the last beat but does not require the old command's completion | met in RTL |
| write throughput, interleaved traffic | at least 0.98 of 4 x SLICE_BYTES | 1.0000 (128 bytes per cycle) | met in RTL |
| write throughput, loads during traffic | reported | 0.8323 of 4 x SLICE_BYTES (0.8690 with release 1.0's RTL) | reported |
| write throughput, segment runs | reported | 91.4 bytes per cycle over four slices | reported |
| alarm to stall | at most 3 cycles | 3 cycles (alarm check) | met |
| die outline | parser 32,700, slice 24,700, top 191,000 um², top height/width 1.295 to 1.305 | 32,310, 23,983 and 185,152 um², 1.2999 | met |
| channels between partitions | at most 10 um | widest 4.43 um | met |
| sensor position, 5 um ring | (0.6 W, 0.5 H) | (0.6001 W, 0.5000 H), ring free of cells and of M1 to M4 wiring | met |
| placed utilization of the partitions | 58%, resized beyond 2 points | parser 59.3% (widened to 66.15 um), slice 59.1% | met |
| clock-path transition, every tree pin | 70 ps at SS, TT and FF, both modes | own check at SS: parser 55.2 ps, slice 63.6 ps, top 60.3 ps | met |
| clock slew at register pins | 60 ps at TT | own check: parser 40.5 ps, slice 43.9 ps, top 40.4 ps | met |
| SLVT share | at most 25% | parser 10.0%, slice 6.1%, top 10.0% (routed) | met |
| static IR drop, core | 1.5% per level | parser 0.96%, slice 0.98%, top 1.42% `VDD`, 1.36% `VSS` | met |
| static IR drop, quiet rail | 2% | 0.24% `VDDQ`, 0.21% `VSSQ` (quiet-rail check) | met |
| coverage | 90% of lines and branches | parser 99.8/98.5%, slice 99.8/99.7%, top 99.8/99.2% | met |
| mutants caught | 26 of 30, 14 of 20 control | parser 28 and 18, slice 27 and 18, top 29 and 20 | met |
| scan chains | every chain shifts | 8, 8 and 48 chains shift in the netlist simulation | met |
| control outputs known after reset | no unknown | all levels' netlists, four-state | met |
| flat timing across both levels | 0 ps | no path misses in either mode; worst crossing +22.3 ps setup, +8.7 ps hold ([budgets](doc/partition_budgets.rst)) | met |
| power at TT, workload | reported | parser 103.4 mW, slice 47.9 mW, top with all levels 412.2 mW (estimate: typical-only SRAM and sensor views) | reported |
| cells | 310,000 planned | 342,976 after synthesis (parser 88,997, slices 4 x 45,802, top 70,771) | over the estimate |

`SLICE_BYTES` is 32, the top of its range. The slices come to 45,802 cells
against 55,000 planned, the parser to 88,997 against 60,000 and the top to
70,771 against 30,000 (sign-off's synthesized counts): the total is
11% over the plan while each level is far from its own estimate, and no
function was cut or padded to move it.

Open, each written down in the run records or the testbench plan:

- A waiting load holds the later payload of its slice at the parser's
  output until both ports have passed on the beats before it, so a credit
  stall of one slice also delays the other port's payload for a slice with
  a waiting load, and loads sent during traffic cost about 4% of write
  throughput against release 1.0's RTL (0.8323 against 0.8690 in
  `loads_in_traffic`).
- The testbench accepts, without requiring it, an abort verdict after a
  header with a good TTAG that fails in the beat that carried its DATAO,
  because the interface does not state when that abort is due. Aborts that
  the design might send there wrongly go unseen. The parser's surviving
  mutants are argued in the [testbench plan](tb/README.rst).
- The top holds 8,838 hold buffers of 96,093 placed cells (12,737 of
  100,096 at commit aa199df). Half of them (4,444) sit on scan-in paths,
  almost all between registers on different clock leaves, because the chains
  are stitched before the clock tree exists. A flow setting that regroups
  each chain by clock leaf after the tree is built (`SCAN_LEAF_ORDER=1`,
  off on main) took a trial top to 5,151 with `SIGNOFF PASS` at the top
  ([record](runs/top_hold_buffers.rst)); it needs a whole run before a
  release. The buffers behind the gearbox registers' functional paths, and
  those that the routed extraction shows to be more than their path needs,
  are not worked yet.
- Flat timing's worst hold crossing fell from +23.4 to +8.7 ps (slice 1's
  `axi1_wready`), and three boundary groups now take a few ps more than
  their budget outside (slice `in` outputs -2.4 ps of setup, `sts` outputs
  -8.2 ps and `axi` inputs -0.2 ps of hold against the partition alone),
  all still positive flat. The budgets were left as they are.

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
| `make ci` | lock, design, bench, coverage and mutants checks at every level, every level routed at full size, the router's violations and routed slack, equivalence of the routed netlists, early sign-off, macro, supply, floorplan and placed-slack checks (18 minutes on commit e02e53a: 26 passed, 0 failed, none open, [record](runs/routed_ci.rst)) |
| `make synth`, `make place` | synthesis and placement of every level, into `build/` |
| `make bench` | the testbench runs on the RTL |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make views` | the sensor's views from their generator |
| `make signoff` | every level rebuilt to GDS, signed off whole with `--record`, then the project's own checks |
| `make flat-timing`, `make scan-sim`, `make xsim` | flat timing, scan shift and four-state reset simulations of the final netlists |
| `make budget-table` | the specification's table of final partition budgets beside flat timing's worst crossings, from `make flat-timing`'s report |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC from its final layout into `build/handoff/`, read back in the timer (`readback.txt`) |
| `SCAN_LEAF_ORDER=1` | with any layout target, each scan chain is regrouped by clock leaf once the clock tree is built (a trial setting, 0 in every release; [record](runs/top_hold_buffers.rst)) |
| `scripts/hold_study.sh LEVEL DEF SPEF` | where a routed layout's hold buffers sit and which clock leaves their scan paths join (a study, not a check) |

`build/` holds every result and is not committed; a stage is redone when the
content of its inputs changes.

`make -j 3 signoff` is supported and was the record run of commit c8c3ab5:
the parser and slice layouts run side by side with `THREADS` (4) cores each,
every layout flow runs its own steps in order, and the own checks run their
levels side by side. Sign-off itself runs one level at a time; give it cores
with `SIGNOFF_ARGS="-j 10"`. Higher `-j` was not tried.
