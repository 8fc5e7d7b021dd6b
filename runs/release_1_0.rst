Release 1.0
===========

Release 1.0 is commit 25d24dc. ``make signoff SIGNOFF_ARGS="--release -j 10"``
ran on a fresh clone of it, with an empty build folder and an empty home
folder, on this machine (15 cores, 47 GB). Under ``--release`` no item may
stand open, and each level's main figures are compared with the record in
runs/signoff.csv, which the closing run of commit 95880d4 wrote. The run
synthesized every level, laid out the parser and the slice to GDS, built
their views one corner a session, laid out the top with its ECO stage, ran
``signoff run`` whole on each level in both modes, and then the project's own
checks in sequence. Flows ran at 4 threads (``THREADS``, pinned) and sign-off
at 10. It started at 08:04 and ended 2 hours 37 minutes later: layouts of the
three levels and the partitions' views 11 minutes, sign-off of the parser 29,
the slice 14 and the top 84, and the own checks 20. ``make handoff`` then ran
in the same clone on the same layouts (hand-off record).

**Every level is signed off at the release bars**: ``rxe_parser``,
``rxe_slice`` and ``rxe_top`` each have ``SIGNOFF PASS`` with ``--release``,
the record check passed at each, and every one of the project's own checks
passed. The make target ended with exit status 0.

Commit 25d24dc differs from 95880d4 in documents, records and one flow
change that acts after the final database is written (the finish report,
below). The layouts are the closing run's: each level's final DEF is equal
byte for byte, and its GDS differs only in the dates of the library and cell
records. Every figure of the three sign-off reports (256, 256 and 372) equals
the closing run's, and so do the flat timing and the own checks' figures.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - cells after synthesis
   * - ``rxe_parser``
     - ``SIGNOFF PASS`` (29 passed)
     - +33.2
     - +9.2
     - 100.9
     - 88,226
   * - ``rxe_slice``
     - ``SIGNOFF PASS`` (29 passed)
     - +10.7
     - +14.6
     - 47.9
     - 45,802
   * - ``rxe_top``
     - ``SIGNOFF PASS`` (30 passed)
     - +6.2
     - +5.7
     - 416.9
     - 70,834

The verdict lines::

  SIGNOFF PASS rxe_parser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and the record check of each::

  PASS  record       30 of 30 items passed, 0 s     (rxe_parser)
  PASS  record       30 of 30 items passed, 0 s     (rxe_slice)
  PASS  record       52 of 52 items passed, 0 s     (rxe_top)

Report excerpts for each level are in runs/signoff/ (each check's status
and time, every item that did not pass, the notes and the figures). Paths
and power that touch the SRAMs and the sensor rest on typical-only views and
are estimates.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - clock slew at register clock pins, TT, all corners and modes
     - passed: parser 43.2 ps, slice 45.7 ps, top 42.4 ps (limit 60 ps)
   * - floorplan (channels, sensor, ring, pins, port buffers, orientation,
       chains, layers, placed utilization)
     - passed at every level; placed utilization parser 59.8%, slice 59.2%;
       widest channel 4.43 um; 2,440 port buffers beside their pins
   * - SLVT share
     - passed: parser 10.0%, slice 6.5%, top 11.9%
   * - quiet-rail static IR drop
     - passed: ``VDDQ`` 0.24%, ``VSSQ`` 0.21% (limit 2%)
   * - testbench run list
     - passed: all 12 runs, ``late_load`` and ``fences`` among them
   * - alarm to stall
     - passed: 3 cycles (limit 3)
   * - scan shift, netlist
     - passed: 8, 8 and 48 chains
   * - four-state reset, netlist
     - passed at every level
   * - flat timing
     - no path misses in either mode (runs, flat timing record)
   * - the checks' self tests
     - every check failed as it must on its spoiled inputs

Finish report
-------------

The flow's finish report read the extracted wires in one read for both
corners and kept the constraints as the route stage wrote them, so the top's
port budgets counted from the register picked on the global route's wires.
CI's routed check of the top read -1.42 ps of setup there at
``axi0_wdata[116]``, where sign-off reads +6.2 ps. The report now reads the
wires for each corner and the constraints again on them. The routed check of
this run reads:

.. list-table::
   :header-rows: 1

   * - level
     - setup before (ps)
     - setup now (ps)
     - hold before (ps)
     - hold now (ps)
   * - ``rxe_parser``
     - +34.8
     - +33.7
     - +10.6
     - +11.4
   * - ``rxe_slice``
     - +11.6
     - +11.0
     - +16.1
     - +15.8
   * - ``rxe_top``
     - -1.42
     - +2.40
     - +9.3
     - +9.3

The report runs after the final database is written, so no layout changed,
and the ``routed-rxe_top`` row was removed from ``signoff/pending``.

What stays open or unchecked
----------------------------

- The late-load misses ``late_load_full``, ``late_load_shared`` and
  ``late_load_passes`` still fail, as listed in ``signoff/pending``: the
  fence covers only what has left the parser. They are outside sign-off's
  run list and run in CI. The release bars judge sign-off's own items, and
  these rows are the project's own.
- At the release commit, the top's mutant survivors 92 and 108 (the parser
  cache's victim choice) had no case. The cache order check added after the
  release catches both (testbench plan, Cache order check); the release's
  own mutant run is unchanged.
- 26,134 of the top's 113,871 placed cells (fill, decap and tap left out)
  are hold buffers. Of them, 11,318 drive only paths that end at a scan
  flop's ``SI`` pin, since the flow times shift paths with ``scan_en``
  free. The ECO stage's hold repair added 1,030 of them (the highest-numbered
  ones in the netlist) in front of 997 ends, 889 of them ``SI`` pins, and
  resized 487 cells. A top trial with the same inputs and the repair
  reported step by step showed why: 33 ends were under the stage's 7 ps
  margin and 274 under 11 ps before the repair, and it went on after the
  worst end had passed 7 ps (8.3 ps at its seventh step, with 62 buffers)
  until one end was left under 11 ps. The buffers past that step were
  spent above the margin. Stopping the repair at the margin, or buffering
  the few ends by hand, is left for a later layout.
- Interior pins of the top's clock tree read up to 142.5 ps at TT
  (``clkbuf_6_2__f_clk/A``); neither the project's clock-slew check nor
  sign-off judges pins other than register clock pins, and the SDC sets no
  clock-path limit.
