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

**Main is not a release.** Release 1.1 is commit c075c47 (tag
`release-1.1`, [release record](runs/release_1_1.rst)). Main adds the
repairs of six faults seen at the ports of release 1.1 and four checks made
whole ([record](runs/port_repairs.rst)), a placed `rst_n` tree
([record](runs/reset_tree.rst)), and order marks between the parser's two
output queues ([record](runs/hop_order.rst)):

- A PDU is judged against its slot once, at its first offset beat. A load
  rejects the PDU open in its slot, and every rejected PDU gets one reject
  word with its own connection (testbench cases D1, D2).
- Every outstanding burst carries a stale bit, set when its slot is loaded
  again, so a replaced command's B responses never reach a later one (D3).
- PDUs of other types are consumed up to a PLEN of 2^32 - 1 (D4).
- A beat held at one input port holds back only the other port's later
  beats of its own connection (D5).
- `awvalid` and `wvalid` are gated with the `rst_n` pin, so they are low
  while the AXI ports are in reset (D6). The pin reaches the eight gates
  through a tree of fixed stages on M6 and M7.
- A beat pushed into one of the parser's output queues is marked behind
  every beat of its connection in the other queue, and waits until those
  have issued, so a connection that changes input port keeps its order of
  acceptance through both queues (the `backpressure` run's port order
  rounds).
- The workload run measures the throughput goal at 4,096-byte PDUs, flat
  timing fails on negative slack, the partition and hand-off timing views
  are written on the routed extraction, and the IR analysis takes each SRAM
  at the specification's power.

Each case failed on the RTL before its repair and passes on main. `make -j 3
signoff SIGNOFF_ARGS="--record -j 10"` from a clean clone of commit 95f1f67
with an empty HOME gave `SIGNOFF PASS` at `rxe_parser` and `rxe_slice` (28
passed each) and `SIGNOFF OPEN` at `rxe_top`: 28 checks passed, and the
goals check is open on the throughput goal, which `signoff/pending` lists.
Every own check passed, and `make handoff` read
every level back clean. **Main is therefore not signed off**: one item
stands open in `signoff/pending`, the throughput goal (below). The figures
below are from that record run (2 h 56 min) unless a row says otherwise; the
commits after it change documents and run records only. `bash .ci/run`
passed all 27 steps on commit 95f1f67 with an empty HOME. No ECO or metal
patch lives outside the layout flow: the repairs after detailed routing are
a stage of every level's flow. Sign-off figures are from extracted
parasitics; paths and power that touch the SRAMs and the sensor rest on
typical-only views and are estimates.

| target | limit | measured | state |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, placed | 714 ps, WNS no worse than -36 ps | parser -6.5 ps (a CRC path in port 1), slice 0.00 ps, top 0.00 ps | met |
| setup at SS, routed (sign-off) | 0 ps | parser +26.4 ps, slice +11.6 ps, top +23.4 ps | met |
| hold at FF, routed (sign-off) | 0 ps | parser +8.8 ps, slice +3.6 ps, top +6.9 ps | met |
| whole sign-off run | SIGNOFF PASS at every level, own checks pass, nothing pending | `SIGNOFF PASS` at `rxe_parser` and `rxe_slice`, `SIGNOFF OPEN` at `rxe_top` (goals), every own check passed, one item pending | open |
| router violations | none | 0 at every level | met |
| hand-off read-back | every level clean, slack equal to the project's constraints | clean at every level, both modes, SS, TT and FF (the record run's layouts) | met |
| late-load rule (interface, Commands) | a load accepted after the cycle of a command's last beat never replaces it, under any back-pressure | the `late_load` run and its eight parts pass, with loads 16 to 40 cycles after the last beat. `fence_order` places beat B within 3 cycles of the last beat but does not require the old command's completion | met in RTL |
| write throughput, interleaved traffic | at least 0.98 of 4 x SLICE_BYTES at 4,096-byte PDUs | 0.9018 (115.4 bytes per cycle); 1.0000 at 65,024-byte PDUs | missed, listed in `signoff/pending` |
| write throughput, loads during traffic | reported | 0.8967 of 4 x SLICE_BYTES (bench with the order marks, [record](runs/hop_order.rst)) | reported |
| write throughput, segment runs | reported | 90.7 bytes per cycle over four slices | reported |
| beat order of a connection that changes port (interface, Input streams) | the order of acceptance | the `backpressure` run's eight port order rounds pass (each failed before the order marks); the stress run `hop_order` passes at all 40 seeds | met |
| alarm to stall | at most 3 cycles | 3 cycles (alarm check) | met |
| die outline | parser 32,700, slice 24,700, top 191,000 um², top height/width 1.295 to 1.305 | 32,310, 23,983 and 185,152 um², 1.2999 | met |
| channels between partitions | at most 10 um | widest 4.43 um | met |
| sensor position, 5 um ring | (0.6 W, 0.5 H) | (0.6001 W, 0.5000 H), ring free of cells and of M1 to M4 wiring | met |
| placed utilization of the partitions | 58%, resized beyond 2 points | parser 59.7% (66.15 um wide), slice 58.3% | met |
| clock-path transition, every tree pin | 70 ps at SS, TT and FF, both modes | own check at SS: parser 57.1 ps, slice 60.4 ps, top 56.0 ps | met |
| clock slew at register pins | 60 ps at TT | own check: parser 42.8 ps, slice 44.7 ps, top 35.6 ps | met |
| SLVT share | at most 25% | parser 7.5%, slice 5.9%, top 14.4% (routed) | met |
| static IR drop, core | 1.5% per level, SRAMs at 4, 2.5 and 3.5 mW | parser 0.90%, slice 0.97%, top 1.34% `VDD`, 1.29% `VSS` | met |
| static IR drop, quiet rail | 2% | 0.24% `VDDQ`, 0.21% `VSSQ` (quiet-rail check) | met |
| coverage | 90% of lines and branches | parser 99.8/98.6%, slice 99.8/99.7%, top 99.8/99.2% | met |
| mutants caught | 26 of 30, 14 of 20 control | parser 28 and 19, slice 28 and 19, top 29 and 20 | met |
| scan chains | every chain shifts | 8, 8 and 48 chains shift in the netlist simulation | met |
| control outputs known after reset | no unknown | all levels' netlists, four-state | met |
| flat timing across both levels | 0 ps, the check failing on a miss | no path misses in either mode; worst crossing +27.1 ps setup, +1.5 ps hold (`axi0_awready` into slice 0) | met |
| power at TT, workload at 4,096-byte PDUs | reported | parser 94.1 mW, slice 45.3 mW, top 387.5 mW with its partitions (estimate: typical-only SRAM and sensor views) | reported |
| cells | 310,000 planned | parser 90,445, slices 4 x 44,582, top 72,065, 340,838 in all | over the estimate |

`SLICE_BYTES` is 32, the top of its range. The slices come to 44,582 cells
against 55,000 planned, the parser to 90,445 against 60,000 and the top to
72,065 against 30,000 (sign-off's synthesized counts), so the total is about
10% over the plan while each level is far from its own estimate. No function
was cut or padded to move it.

Open, each written down in the run records or the testbench plan:

- Write throughput at 4,096-byte PDUs is 0.9018 of 4 x `SLICE_BYTES`
  against the goal of 0.98, listed in `signoff/pending`, and the top's
  sign-off is open on it. The parser port spends four cycles on each header
  and sends each verdict as a beat of its own on the stream that two slices
  share; meeting the goal needs both changed, in the parser, the stream and
  the gearbox ([record](runs/throughput_4k.rst)).
- Mutants left alive by the record run's draws: in the parser, a clock
  gate's test enable stuck at 1, a write-back leave term and a load mark's
  reset; in the slice, a spare register's reset, the context RAM's write
  enable stuck at 1 and a destination ready term; at the top, the clear of a
  slice's write-error bit. The testbench
  plan gives the reason each is equivalent at the ports or changes only
  timing that the interface leaves free. The destination ready term changes
  when status words are posted behind a full W buffer, which no rule of the
  interface bounds, so it has no test. The write-back leave term can never
  be true (the own-buffer forward never fires), which the parser
  specification does not say.
- The order marks rest on an argument, not a check, that one connection's
  beats never enter both output queues in one cycle; loads together with
  connections that change port are not run; and no test bounds how long a
  beat waits behind its connection's beat in the other queue
  ([record](runs/hop_order.rst)).
- The testbench accepts, without requiring it, the completion of a command
  whose slot is loaded less than 16 cycles after its last beat, which is
  looser than the interface's exact order at beat B, and it accepts an
  abort verdict after a header with a good TTAG that fails in the beat that
  carried its DATAO without requiring it.
- A waiting load holds the later payload of its slice at the parser's
  output until both ports have passed on the beats before it, and loads
  sent during traffic give 0.8967 of 4 x `SLICE_BYTES` in
  `loads_in_traffic`.
- The top's hold buffers: half of release 1.1's 8,838 sat on scan-in paths
  between registers on different clock leaves. `SCAN_LEAF_ORDER=1` (off on
  main) regroups each chain by clock leaf after the tree is built; a trial
  top of release 1.1 went to 5,151 with `SIGNOFF PASS` at the top
  ([record](runs/top_hold_buffers.rst)). It has had no whole run, and
  `scripts/hold_study.sh` ran on the layouts of release 1.1 (commit
  c075c47) alone.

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
| `make ci` | the SRAM views without power, lock, design, bench, coverage and mutants checks at every level, every level routed at full size, the router's violations and routed slack, equivalence of the routed netlists, early sign-off, macro, supply, floorplan and placed-slack checks (27 passed on commit 95f1f67 with an empty HOME, 21 min, [record](runs/hop_order.rst)) |
| `make synth`, `make place` | synthesis and placement of every level, into `build/` |
| `make bench` | the testbench runs on the RTL |
| `make bench-hop-order` | the stress run of connections that change port, at seeds 1 to 40 (outside the run list; passes at all 40) |
| `make sram-power-views` | copies of the SRAM Liberty views without power, which the sign-off configurations read for the power and IR analysis |
| `make model` | the Murphi models (outside CI; needs the rumur package) |
| `make views` | the sensor's views from their generator |
| `make signoff` | every level rebuilt to GDS, signed off whole with `--record`, then the project's own checks |
| `make flat-timing`, `make scan-sim`, `make xsim` | flat timing (fails on negative setup or hold), scan shift and four-state reset simulations of the final netlists; `make flat-timing-selftest` runs flat timing on a spoiled extraction, which must fail |
| `make budget-table` | the specification's table of final partition budgets beside flat timing's worst crossings, from `make flat-timing`'s report |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF and SDC from its final layout into `build/handoff/`, read back in the timer (`readback.txt`) |
| `SCAN_LEAF_ORDER=1` | with any layout target, each scan chain is regrouped by clock leaf once the clock tree is built (a trial setting, 0 in every release; [record](runs/top_hold_buffers.rst)) |
| `scripts/hold_study.sh LEVEL DEF SPEF` | where a routed layout's hold buffers sit and which clock leaves their scan paths join (a study, not a check) |

`build/` holds every result and is not committed; a stage is redone when the
content of its inputs changes.

`make -j 3 signoff` is supported and made the record run of commit 95f1f67 (2 h 56 min):
the parser and slice layouts run side by side with `THREADS` (4) cores each,
every layout flow runs its own steps in order, and the own checks run their
levels side by side. Sign-off itself runs one level at a time; give it cores
with `SIGNOFF_ARGS="-j 10"`. Higher `-j` was not tried.
