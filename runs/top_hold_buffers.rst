Hold buffers of the top
=======================

The top of release 1.1 holds 8,838 hold buffers among 96,093 placed cells
(fill, decap and tap left out). This record finds where they sit and why,
and tries one cure on a trial layout. The released layouts are not changed:
the cure is a flow setting that is off in them (``SCAN_LEAF_ORDER``, Makefile).

Where they sit
--------------

``scripts/hold_study.sh`` follows each hold buffer's fanout through further
hold buffers to the pins where the run ends, classes each end by its pin, and
for scan-in ends compares the clock leaf (the buffer that drives the clock
pin) of the launching and the capturing register. It reads the routed layout
with its extracted parasitics at FF in the func mode, where the scan-in paths
are timed with ``scan_en`` free. It was run on the final layout of the release
run of commit c075c47 (``build/rxe_top/final.def``)::

  hold buffers 8838, followed 8838, ends 5074
  class logic: 2997 hold buffers, 1403 ends
  class mixed: 13 hold buffers, 0 ends
  class port: 4 hold buffers, 0 ends
  class register_D: 1068 hold buffers, 535 ends
  class scan_in: 4444 hold buffers, 2930 ends
  class sram: 312 hold buffers, 206 ends
  scan_in ends behind hold buffers: 3 on the launch register's clock leaf, 2877 on another
  scan_in pins without hold buffers: 11546 on the launch register's clock leaf, 6097 on another

A buffer is classed by the ends its run reaches; ``mixed`` runs reach ends
of two classes, and each of those ends counts in its own class. The
``logic`` ends are inputs of logic cells, 1,133 of the 1,403 behind gearbox
registers (their ``QN`` output through one inverter onwards); ``register_D``
and ``sram`` ends are data pins of registers and of the strip's SRAMs.

Half the buffers (4,444) lie on scan-in paths, and those paths almost
always join two registers on different clock leaves: 2,877 of the 2,880 with
a register at both ends. Of the scan-in paths without a hold buffer, 65% stay
on one leaf. Cause: the chains are stitched after global placement, in lanes
by position, before the clock tree exists, so a chain steps from leaf to leaf
about 9,000 times across the top's eight chains. A step between leaves takes
the skew of the two leaves and the constraints' 5% derate on the part of
the clock path that the two registers do not share, while a scan path is a
clock-to-output delay and a short wire.

A second reading: at FF in the func mode the ends behind hold buffers now
have a median hold slack of 27.5 ps (scan-in), 36.8 (logic), 44.0 (register
data) and 48.3 ps (SRAM), and none is under 16.8 ps, against the repairs'
10 ps margin (7 ps in the routed stage). The buffers are placed on the
placement's and the global route's estimate; on the routed extraction many
are more than their path needs. Taking off each buffer whose end would stay
above the margin without it is left for later work; this record does not
try it.

Trial: scan chains in clock-leaf order
--------------------------------------

``flow/common/scan_leaf_order.tcl`` runs in the clock tree stage, after the
tree is built and before any timing repair. It traces each chain from its
``scan_in`` port through buffers and inverters, keeps the chain's flops,
length and ports, and regroups the flops by clock leaf: the leaves keep the
order in which the stitch first reached them and the flops of one leaf their
stitch order. Buffers and inverters left without a load are taken out. It
runs where ``SCAN_LEAF_ORDER=1``. At 0, the default, CI on a fresh clone of
commit c9a9074 gave final DEFs equal byte for byte to release 1.1's (routed
CI record).

The trial ran in the release run's clean clone, on its synthesized netlist
and its partition views: ``make final-rxe_top THREADS=4 SCAN_LEAF_ORDER=1``,
exit 0 in 6 minutes 34 seconds (the script then reported chains without a
flop of the top, which enter the partitions, as warnings; the wording is
now a note and nothing else changed). The script reported::

  Scan chain 0: 2634 flops over 111 clock leaves, 110 leaf changes.
  Scan chain 1: 2635 flops over 190 clock leaves, 189 leaf changes.
  Scan chain 2: 2634 flops over 187 clock leaves, 186 leaf changes.
  Scan chain 3: 2635 flops over 206 clock leaves, 205 leaf changes.
  Scan chain 4: 2635 flops over 208 clock leaves, 207 leaf changes.
  Scan chain 5: 2634 flops over 184 clock leaves, 183 leaf changes.
  Scan chain 6: 2635 flops over 162 clock leaves, 161 leaf changes.
  Scan chain 7: 2635 flops over 153 clock leaves, 152 leaf changes.
  Scan chains in clock-leaf order: 8; 215 buffers and inverters without loads taken out.

The same study on the trial's final layout::

  hold buffers 5151, followed 5151, ends 2583
  class logic: 3014 hold buffers, 1454 ends
  class mixed: 4 hold buffers, 0 ends
  class port: 15 hold buffers, 0 ends
  class register_D: 1245 hold buffers, 596 ends
  class scan_in: 552 hold buffers, 317 ends
  class sram: 321 hold buffers, 216 ends
  scan_in ends behind hold buffers: 3 on the launch register's clock leaf, 303 on another
  scan_in pins without hold buffers: 19502 on the launch register's clock leaf, 972 on another

Sign-off ran whole on the trial top (``signoff run signoff/rxe_top.toml``
with ``-j 10`` and an output folder of its own, in the same clone, against
the release run's parser and slice reports), in 62 minutes::

  SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compared the trial with runs/signoff.csv (79 of 79 items
passed). Against the release run's top:

.. list-table:: Top, release 1.1 against the trial (sign-off figures)
   :header-rows: 1

   * - figure
     - release 1.1
     - trial
   * - hold buffers (study)
     - 8,838
     - 5,151
   * - placed cells (fill, decap and tap left out)
     - 96,093
     - 92,016
   * - cell area (um²)
     - 15,049
     - 14,762
   * - setup at SS (ps)
     - +20.0
     - +19.0
   * - hold at FF (ps)
     - +7.3
     - +7.9
   * - wire length (um)
     - 1,309,020
     - 1,323,881
   * - clock power at TT (mW)
     - 13.26
     - 13.27
   * - power at TT, workload, all levels (mW, estimate)
     - 412.2
     - 412.2
   * - IR drop, ``VDD``
     - 1.42%
     - 1.42%
   * - router violations, DRC
     - 0, 0
     - 0, 0

The scan chains of the trial's netlist shift (``make scan-sim-rxe_top``:
``TRACE PASS``, ``SCAN PASS 48 chains, 2891 shift cycles``) and its control
outputs are known after reset (``make xsim-rxe_top``). The project's own checks
that read the top were run on the trial in the same clone (``make
clock-slew-rxe_top floorplan-final-rxe_top flat-timing quiet-ir``, exit 0):
the worst tree pin reads 60.4 ps at SS (60.3 in the release), the floorplan
check passes with its eight chains of 2,634 and 2,635 flops, the quiet rails
drop 0.24% and 0.21%, and flat timing has no path misses in either mode, its
worst crossing +25.4 ps setup and +9.8 ps hold (+22.3 and +8.7 in the
release). The SLVT share is 9.9% (10.0%). The checks of the parser and the
slice, whose layouts are the release's, were not run again.

Scan-in paths now carry 552 hold buffers against 4,444, and 303 of the
about 1,400 leaf changes still need one. The wire length grew by 1.1%, as
a chain now doubles back to reach the flops of one leaf. Power did not move
to the shown digits: the hold buffers are small and scan paths do not switch
in the func mode.

What is open
------------

- The trial is one top layout with the release's partitions. The setting is
  off on main, so every released figure stands; turning it on needs a whole
  run (``make signoff``) and the own checks.
- The other classes did not move (3,014 logic, 1,245 register data and 321
  SRAM buffers in the trial): most sit behind gearbox registers, whose
  short paths cross the leaves behind the gearboxes' clock gates.
- Surplus buffers on the routed extraction (second reading above) are not
  taken off.
