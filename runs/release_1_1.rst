Release 1.1
===========

Release 1.1 is commit c075c47: the load marks design (load marks record)
with a clock-path transition limit in every level's constraints (clock-path
limit record), the last parser mutant survivor caught by testbench case P8,
and a make that runs under ``-j``. It is tagged ``release-1.1``. This record
holds the record run of commit c8c3ab5, which wrote runs/signoff.csv, and the
release run of commit c075c47, which was compared with it. Commit c075c47
differs from c8c3ab5 in documents and records only.

Release run
-----------

``make -j 3 signoff SIGNOFF_ARGS="--release -j 10"`` ran on a fresh clone of
commit c075c47, with an empty build folder and an empty home folder, on this
machine (15 cores, 47 GB). Under ``--release`` no item may stand open, and
each level's figures are compared with the record in runs/signoff.csv. It
started at 00:25 and ended 2 hours 9 minutes later with exit status 0:
synthesis, the three layouts and the partitions' views 11 minutes, sign-off
of the parser 32, the slice 14 and the top 62, and the own checks 11. Flows
ran at 4 threads (``THREADS``, pinned) and sign-off at 10.

.. code-block:: text

   SIGNOFF PASS rxe_parser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   rxe_parser  PASS  record       34 of 34 items passed
   rxe_slice   PASS  record       34 of 34 items passed
   rxe_top     PASS  record       79 of 79 items passed
   rxe_top     PASS  levels       2 of 2 items passed
   rxe_top     PASS  goals        4 of 4 items passed

**Every level is signed off at the release bars**, the record check passed at
each, and every one of the project's own checks passed, the clock-path check
among them. The final DEF of every level is equal byte for byte to the record
run's, and every figure of the three sign-off reports equals the record run's
except the RTL simulation's run time (11.7, 9.4 and 15.7 s against 9.1, 9.2
and 13.1 s). The own checks read the same figures as in the record run (tables
below). The excerpts in runs/signoff/ are now from this run.

``make handoff THREADS=2`` then ran in the same clone on the same layouts
(hand-off record, Release 1.1): every level's views read back PASS in both
modes at SS, TT and FF, in 18 minutes 46 seconds, with exit status 0, and
the hand-off constraints carry the clock-path limit. Its figures and
checksums equal those of the hand-off made from the record run's layouts,
except the GDS files' write dates. The read-back's fault test was repeated
on a copy of this hand-off's slice folder and failed as it must (exit status
1 on missing port delays, a changed setup figure and a wrong GDS).

The release commit is tagged ``release-1.1``.

Record run
----------

``make -j 3 signoff SIGNOFF_ARGS="--record -j 10"`` ran on a fresh clone of
commit c8c3ab5, with an empty build folder and an empty home folder, on this
machine (15 cores, 47 GB). It started at 21:29 and ended 2 hours 2 minutes
later with exit status 0: synthesis and the layouts of the parser and the
slice side by side 3 minutes, the partitions' views under a minute, the top's
layout 6.5 minutes, sign-off of the parser 29.5, the slice 13 and the top 59,
and the own checks 11, their levels side by side. Flows ran at 4 threads
(``THREADS``, pinned) and sign-off at 10. The final DEF of every level is
equal byte for byte to the trial layouts of the clock-path limit record.

.. code-block:: text

   SIGNOFF PASS rxe_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable in a ``--record`` run, which writes
runs/signoff.csv instead. Report excerpts for each level, from the release
run, are in runs/signoff/. Paths and power that touch the SRAMs and the sensor rest on
typical-only views and are estimates.

.. list-table:: Sign-off, commit aa199df against commit c8c3ab5
   :header-rows: 1

   * - figure
     - ``rxe_parser``
     - ``rxe_slice``
     - ``rxe_top``
   * - setup at SS (ps)
     - +29.0, now +34.8
     - +10.7, now +10.8
     - +10.3, now +20.0
   * - hold at FF (ps)
     - +8.8, now +5.3
     - +14.6, now +7.6
     - +6.1, now +7.3
   * - mean register latency at SS (ps)
     - 255.1, now 256.8
     - 211.3, now 239.0
     - 386.1, now 413.3
   * - clock skew (ps)
     - 35.6, now 24.4
     - 33.7, now 31.6
     - 40.2, now 60.8
   * - clock power at TT (mW)
     - 11.39, now 12.68
     - 6.37, now 6.81
     - 14.83, now 13.26
   * - clock buffers (flow's count)
     - 552, now 705
     - 452, now 508
     - 964, now 986
   * - power at TT, workload (mW)
     - 101.1, now 103.4
     - 47.8, now 47.9
     - 414.0, now 412.2 (all levels)
   * - mutants caught, all and control
     - 28 and 17, now 28 and 18
     - 27 and 18, unchanged
     - 29 and 20, unchanged

Clock-path transition
---------------------

The project's clock slew check on each final layout, worst pin of every
tree at each corner (func and shift read the same), against the layouts of
commit aa199df:

.. list-table:: Worst tree pin (ps), limit 70 at every corner
   :header-rows: 1

   * - level
     - SS before
     - SS now
     - TT before
     - TT now
     - FF before
     - FF now
   * - ``rxe_parser``
     - 99.8
     - 55.2
     - 93.8
     - 44.5
     - 92.2
     - 45.5
   * - ``rxe_slice``
     - 85.1
     - 63.6
     - 79.1
     - 52.9
     - 78.7
     - 49.2
   * - ``rxe_top``
     - 97.5
     - 60.3
     - 93.1
     - 52.4
     - 92.1
     - 50.7

Now the worst pins are ``clkbuf_0__020500_/A`` (parser),
``clkbuf_leaf_1__015809_/A`` (slice) and
``g_gearbox[1].u_gearbox.g_side[25].u_gate.u_cell/CLK`` (top) at SS.
Register clock pins at TT read 40.5, 43.9 and 40.4 ps (limit 60 ps), against
48.3, 45.7 and 34.7 ps before. Sign-off's electrical check, which reads the
same limit from the constraints at SS and FF, passed at every level.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - clock slew, every tree pin, SS, TT and FF, both modes
     - passed (table above)
   * - floorplan (channels, sensor, ring, pins, port buffers, orientation,
       chains, layers, placed utilization)
     - passed at every level; placed utilization parser 59.3%, slice 59.1%;
       widest channel 4.43 um; 2,440 port buffers beside their pins
   * - SLVT share
     - passed: parser 10.0%, slice 6.1%, top 10.0%
   * - quiet-rail static IR drop
     - passed: ``VDDQ`` 0.24%, ``VSSQ`` 0.21% (limit 2%)
   * - testbench run list
     - passed: all 12 runs
   * - alarm to stall
     - passed: 3 cycles (limit 3)
   * - scan shift, netlist
     - passed: 8, 8 and 48 chains
   * - four-state reset, netlist
     - passed at every level
   * - flat timing
     - no path misses in either mode; worst crossing +22.3 ps setup
       (``axi3_awready`` into slice 3), +8.7 ps hold (``axi1_wready`` into
       slice 1)
   * - the checks' self tests
     - every check failed as it must on its spoiled inputs

Flat timing moved with the new trees. The worst hold crossing fell from
+23.4 to +8.7 ps, and three boundary groups now take a few ps more outside
than their budget gives: the slice's ``in`` outputs (-2.4 ps of setup
against the slice alone), its ``sts`` outputs (-8.2 ps of hold) and its
``axi`` inputs (-0.2 ps of hold). Every crossing is still positive flat, so
the budgets were not changed, and the specification's budget table
(Partition port budgets) is regenerated from this run.

The top holds 8,838 hold buffers of 96,093 placed cells (fill, decap and tap
left out), against 12,737 of 100,096 at commit aa199df. Those are the next
work after this release.

What failed or went unchecked
-----------------------------

- The first top layouts with the new trees overflowed at global route or
  missed setup on the command pins by up to 188.7 ps (clock-path limit
  record). The floorplan change that cured them was judged on trial layouts
  and in this run, not in a second placement seed.
- P8 catches the parser survivor with a bad TTAG. Aborts after a header
  with a good TTAG that fails in the beat of its DATAO are accepted by the
  testbench without being required (testbench plan), so a wrong abort
  there would go unseen.
- ``make handoff`` on the record run's layouts and again in the release
  run's clone read back PASS at every level in both modes at SS, TT and FF
  (hand-off record). The fault test was repeated on the release hand-off's
  slice views only; the parser's and the top's were not spoiled.
- CI on a fresh clone of commit e02e53a (these records on c8c3ab5): 26
  passed, 0 failed, none open, 17 minutes 41 seconds; on a fresh clone of
  commit fe868fa (the release records on c075c47): 26 passed, 0 failed,
  none open, 15 minutes 46 seconds (routed CI record).
