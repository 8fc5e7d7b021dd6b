Closing sign-off run
====================

``make signoff SIGNOFF_ARGS="--record -j 10"`` ran on a fresh clone of
commit 95880d4, with an empty build folder, on this machine (15 cores,
47 GB). It synthesized every level, laid out the parser and the slice to
GDS, built their views one corner a session, laid out the top with its ECO
stage, ran ``signoff run`` whole on each level in both modes, and then the
project's own checks in sequence. Flows ran at 4 threads (``THREADS``,
pinned) and sign-off at 10. It started at 03:44 and ended 2 hours
34 minutes later: layouts of the three levels and the partitions' views
13 minutes, sign-off of the parser 32, the slice 16 and the top 77, and
the own checks 19. ``make handoff`` ran beside the parser's sign-off on the
same layouts (runs, hand-off record).

**Every level is signed off**: ``rxe_parser``, ``rxe_slice`` and
``rxe_top`` each have ``SIGNOFF PASS``, and every one of the project's own
checks passed. The parser and slice layouts, and the partitions' views,
are bit for bit those of the first closing run of commit 509ea4b (runs,
first closing sign-off record); only the top's layout changed.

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
     - ``SIGNOFF PASS`` (28 passed)
     - +33.2
     - +9.2
     - 100.9
     - 88,226
   * - ``rxe_slice``
     - ``SIGNOFF PASS`` (28 passed)
     - +10.7
     - +14.6
     - 47.9
     - 45,802
   * - ``rxe_top``
     - ``SIGNOFF PASS`` (29 passed)
     - +6.2
     - +5.7
     - 416.9
     - 70,834

The verdict lines::

  SIGNOFF PASS rxe_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Report excerpts for each level are in runs/signoff/ (each check's status
and time, every item that did not pass, the notes and the figures), and the
figures are in runs/signoff.csv, which the run wrote with ``--record``.
Paths and power that touch the SRAMs and the sensor rest on typical-only
views and are estimates.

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

The floorplan check copied its results to stderr with ``tee``, which
truncated the log file that stderr was, so the run's log kept only what
followed it. The sign-off verdicts are in the sign-off reports, and the
clock slew and floorplan checks were run again on the run's build folder
with their outputs protected (``make -o``), both ending with exit status 0;
their figures above are from that second pass. The floorplan script now
appends.

Classes burned down
-------------------

The figures before are from the first closing run of commit 509ea4b.

.. list-table::
   :header-rows: 1

   * - class
     - before (commit 509ea4b)
     - after (commit 95880d4)
   * - top setup at SS (sign-off)
     - -0.44 ps at ``cmd_data[101]`` into the command skid
     - +6.2 ps (``cmd_data[78]`` into the skid)
   * - top hold at FF (sign-off)
     - -1.18 ps at a gearbox SRAM's ``wd_in[169]``
     - +5.7 ps (a gearbox SRAM's ``wd_in[45]``)
   * - top verdict
     - ``SIGNOFF FAIL``, 28 passed, slack failed
     - ``SIGNOFF PASS``, 29 passed
   * - flat timing, the top's own command port paths
     - -5.8 ps (six ends, TNS -18.6 ps)
     - met; no path misses in either mode
   * - own checks in the make target
     - not finished when the record was written
     - all passed
   * - slice mutant survivors without a case or argument
     - 11 (``spare_valid`` reset) and 104 (``recent``)
     - both argued in the testbench plan
   * - flow's own routed report at the top (``routed-rxe_top``)
     - -0.26 ps
     - -1.42 ps at ``axi0_wdata[116]``, still listed

Top ECO stage
  The top's port budgets count from the register nearest the mean clock
  arrival, which the constraints pick when they are read. The ECO stage
  read them before it extracted the routed wires, so it kept the pick made
  on the global route's estimate, whose arrival stood 11 ps before the
  extracted mean: the command inputs read +11.7 ps in the ECO where
  sign-off read -0.44 ps. Read again after each extraction, they read
  -2.40 ps, close to sign-off. The stage now does so, takes hold buffers
  off paths short of setup by each buffer's own fast-corner delay (a
  command input carried seven of them with 49 ps of hold slack), counts a
  buffer taken for one path on every path through it, and repairs hold to
  7 ps, since its extraction read an SRAM data pin 4.6 ps above sign-off
  (+3.4 against -1.2 ps). It took 38 hold buffers off, inserted 1,030 and
  resized 487 cells, routed 2,819 nets again with no router violation, and
  read +2.4 ps of setup and +9.3 ps of hold after. The layout was judged on
  a trial with this run's partitions and the sign-off's timing group alone
  (+6.2 and +5.7 ps) before the whole run.

What failed or went unchecked
-----------------------------

- The late-load misses ``late_load_full``, ``late_load_shared`` and
  ``late_load_passes`` still fail, as listed in ``signoff/pending``: the
  fence covers only what has left the parser. They are outside sign-off's
  run list and run in CI.
- The flow's own final report of the top reads -1.42 ps of setup at an
  output port (``routed-rxe_top``, listed); it reads the parasitics once
  for both corners with the constraints as the route stage wrote them.
  Sign-off's extraction reads +6.2 ps.
- Survivors 92 and 108 at the top (the parser cache's victim choice) change
  only the timing of ``rxN_ready`` and have no case.
- Interior pins of the top's clock tree read up to 142.5 ps at TT
  (``clkbuf_6_2__f_clk/A``); neither the project's clock-slew check nor
  sign-off judges pins other than register clock pins.
- Sign-off's record check was not applicable in this run, since the run
  wrote the record.
