Runs
====

Each row is a run that decided something. The records beside this file give
the reports' lines, the diagnosis and the fix. Timing is at the SS corner
with 5% OCV and 20 ps setup uncertainty, in ps. Hold is not judged before
the clock tree, and DRC not before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um²)
   * - `first synthesis <first_synthesis.rst>`_
     - rxe_parser
     - synthesis
     - -574
     - -1,027,902
     - not run
     - not run
     - not run
     - 11,600 cells
   * - `first synthesis <first_synthesis.rst>`_
     - rxe_slice
     - synthesis
     - -223
     - -48,562
     - not run
     - not run
     - not run
     - 11,441 cells
   * - `first synthesis <first_synthesis.rst>`_
     - rxe_top
     - synthesis
     - -256
     - -652,679
     - not run
     - not run
     - not run
     - 91,483 with macros
   * - `first placement <first_placement.rst>`_
     - rxe_slice
     - placement, trial global route
     - -163
     - -984,198
     - not run
     - 10
     - not run
     - die 213.8 x 108.3
   * - `first placement <first_placement.rst>`_
     - rxe_parser
     - placement, trial global route
     - -116
     - -499,314
     - not run
     - 10
     - not run
     - die 65.1 x 478.4
   * - `first placement <first_placement.rst>`_
     - rxe_top
     - placement, trial global route
     - -988
     - -3,675,079
     - not run
     - 639
     - not run
     - die 369.7 x 480.6
   * - `workload throughput <workload_throughput.rst>`_
     - rxe_top
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ratio 0.5075 against 0.98
   * - `first route <first_route.rst>`_
     - rxe_slice
     - detailed route, GDS
     - +22.2
     - 0
     - +12.0 SS, +7.9 FF
     - none short of tracks
     - 0
     - die 221.5 x 108.3
   * - `first route <first_route.rst>`_
     - rxe_parser
     - detailed route, GDS
     - +23.8
     - 0
     - +8.8 SS, +7.2 FF
     - none short of tracks
     - 0
     - die 65.1 x 488.4
   * - `first route <first_route.rst>`_
     - rxe_top
     - clock tree (trial)
     - -271
     - not read
     - not read
     - 42,563
     - not run
     - die 377.4 x 490.6
   * - `workload throughput <workload_throughput.rst>`_
     - rxe_top
     - RTL testbench, after the gearbox fix
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ratio 1.0000 against 0.98
   * - `second placement <second_placement.rst>`_
     - rxe_slice
     - placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - die 221.5 x 108.3, 58.1%
   * - `second placement <second_placement.rst>`_
     - rxe_parser
     - placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - die 65.1 x 488.4, 59.6%
   * - `second placement <second_placement.rst>`_
     - rxe_top
     - placement
     - -326
     - -23,990
     - not run
     - not run
     - not run
     - die 377.4 x 490.6
   * - `second placement <second_placement.rst>`_
     - rxe_top
     - placement, scan pins timed from the edge in func
     - -203
     - -148,748
     - not run
     - not run
     - not run
     - die 377.4 x 490.6
   * - `top placement <top_placement.rst>`_
     - rxe_top
     - placement, after the status, command and event fixes
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - die 377.4 x 490.6
   * - `top route <top_route.rst>`_
     - rxe_top
     - detailed route, GDS (flow timing, commit f78e5af)
     - -12.1
     - -50
     - -6.7 FF, 651 endpoints
     - 354 over the adjusted capacity, none short
     - 1
     - die 377.4 x 490.6
   * - `first sign-off <first_signoff.rst>`_
     - rxe_slice
     - whole sign-off, both modes (commit 7dfa539 layout)
     - +9.4
     - 0
     - +6.4 FF
     - n/a
     - 0
     - cell area 9,666 um²
   * - `first sign-off <first_signoff.rst>`_
     - rxe_parser
     - whole sign-off, both modes (commit 7dfa539 layout)
     - +8.4
     - 0
     - +6.7 FF
     - n/a
     - 0
     - cell area 17,684 um²

   * - `first sign-off <first_signoff.rst>`_
     - rxe_slice
     - whole sign-off, both modes (commit d19dcee layout)
     - +27.3
     - 0
     - +7.7 FF
     - n/a
     - 0
     - cell area 9,589 um²
   * - `first sign-off <first_signoff.rst>`_
     - rxe_top
     - whole sign-off, both modes (commit d19dcee layout)
     - met
     - 0
     - -4.4 FF, 277 endpoints
     - n/a
     - 0
     - die 377.4 x 490.6
   * - `flat timing <flat_timing.rst>`_
     - rxe_top with partitions
     - flat, both modes, SS and FF (commit d19dcee layouts)
     - -4.9
     - -70.9
     - -9.5 FF
     - n/a
     - n/a
     - n/a
   * - `top grid <top_grid.rst>`_
     - rxe_slice
     - whole sign-off, both modes, SIGNOFF PASS (commit ca393ff layout)
     - +17.4
     - 0
     - +0.4 FF
     - n/a
     - 0
     - cell area 9,582 um²
   * - `top grid <top_grid.rst>`_
     - rxe_parser
     - whole sign-off, both modes, SIGNOFF PASS (commit 9d69f17 layout)
     - +21.0
     - 0
     - +5.8 FF
     - n/a
     - 0
     - n/a
   * - `top grid <top_grid.rst>`_
     - rxe_top
     - whole sign-off, both modes, FAIL on ``VSS`` drop 2.21% (commit 614c159 layout)
     - +17.9
     - 0
     - +7.1 FF
     - n/a
     - 0
     - die 377.4 x 490.6
   * - `top grid <top_grid.rst>`_
     - rxe_top
     - partial drop and timing runs on the new M7 pairs and bump columns, ECO stage added
     - -8.7 before the ECO, +8.0 after
     - 0
     - +9.4 FF
     - n/a
     - 0
     - ``VDD`` 1.38%, ``VSS`` 1.33%
   * - `whole run <release_signoff.rst>`_
     - every level
     - ``make signoff`` from a clean checkout of commit 3a57a0b: parser and slice SIGNOFF PASS, top SIGNOFF OPEN (port buffers, ``tool:``); own clock-slew check fails at the top (60.06 ps at TT)
     - parser +21.0, slice +17.4, top +8.0
     - 0
     - +5.8, +0.4, +9.4 FF
     - n/a
     - 0
     - cells 336,962 after synthesis
   * - `routed CI <routed_ci.rst>`_
     - every level
     - the flow's own routed reports of the commit 3a57a0b layouts, as CI reads them
     - parser +19.5, slice +20.3, top +5.6
     - 0
     - +4.2, -3.8 (77 endpoints), +9.7 FF
     - n/a
     - 0
     - n/a
   * - `first closing run <first_closing_signoff.rst>`_
     - every level
     - ``make signoff`` from a clean checkout of commit 509ea4b, with the
       command fences (an RTL change after freeze) and the top's port
       buffers: parser and slice SIGNOFF PASS, top not signed off (one
       setup and one hold end)
     - parser +33.2, slice +10.7, top -0.4
     - 0
     - +9.2, +14.6, -1.2 FF
     - n/a
     - 0
     - cells 342,268 after synthesis
   * - `closing run <closing_signoff.rst>`_
     - every level
     - ``make signoff`` from a clean checkout of commit 95880d4, with the
       top's ECO reading its constraints again on the extracted wires:
       SIGNOFF PASS at all three levels, every own check passed
     - parser +33.2, slice +10.7, top +6.2
     - 0
     - +9.2, +14.6, +5.7 FF
     - n/a
     - 0
     - cells 342,268 after synthesis
   * - `release 1.0 <release_1_0.rst>`_
     - every level
     - ``make signoff`` with ``--release`` from a clean checkout of commit
       25d24dc: SIGNOFF PASS at all three levels at the release bars, the
       record check passed, every own check passed; layouts equal to the
       closing run's
     - parser +33.2, slice +10.7, top +6.2
     - 0
     - +9.2, +14.6, +5.7 FF
     - n/a
     - 0
     - cells 342,268 after synthesis
   * - `hand-off <handoff.rst>`_
     - every level
     - ``make handoff`` on the release run's layouts: every level's views
       read back, PASS at every level
     - parser +33.6, slice +12.0, top +3.2 (flow's extraction)
     - 0
     - +11.5, +15.9, +9.3 FF
     - n/a
     - n/a
     - n/a
   * - `load marks <load_marks.rst>`_
     - every level
     - ``make signoff`` from a clean clone of commit aa199df, the parser
       widened to 66.15 um: SIGNOFF PASS at all three levels,
       ``signoff/pending`` empty, every own check passed
     - parser +29.0, slice +10.7, top +10.3
     - 0
     - +8.8, +14.6, +6.1 FF
     - n/a
     - 0
     - cells 343,025 after synthesis
   * - `clock-path limit <clock_path_limit.rst>`_
     - rxe_top
     - trial layouts of the clock-path limit: trees at 60, 80 and 100 um
       spacing and the tree builder's own, with and without rows east of
       the strip; kept: 60 um, margins and channels without rows
     - -188.7 to +5.0 (flow's final report at +5.0)
     - 0
     - +5.2 (flow's report)
     - GRT-0116 in two trials, none in the kept one
     - 0
     - 986 clock buffers
   * - `release 1.1, record run <release_1_1.rst>`_
     - every level
     - ``make -j 3 signoff`` with ``--record`` from a clean clone of commit
       c8c3ab5: SIGNOFF PASS at all three levels, ``signoff/pending``
       empty, every own check passed, the clock-path check among them
     - parser +34.8, slice +10.8, top +20.0
     - 0
     - +5.3, +7.6, +7.3 FF
     - n/a
     - 0
     - cells 342,976 after synthesis
   * - `release 1.1 <release_1_1.rst>`_
     - every level
     - ``make -j 3 signoff`` with ``--release`` from a clean clone of
       commit c075c47: SIGNOFF PASS at all three levels at the release bars,
       the record check passed, every own check passed; layouts equal to the
       record run's byte for byte
     - parser +34.8, slice +10.8, top +20.0
     - 0
     - +5.3, +7.6, +7.3 FF
     - n/a
     - 0
     - cells 342,976 after synthesis
   * - `hand-off, release 1.1 <handoff.rst>`_
     - every level
     - ``make handoff`` in the release run's clone on its layouts: every
       level's views read back, PASS at every level; fault test on the
       slice's views failed as it must
     - parser +32.1, slice +13.4, top +11.1 (flow's extraction)
     - 0
     - +3.1, +9.3, +4.5 FF
     - n/a
     - n/a
     - n/a
   * - `top hold buffers <top_hold_buffers.rst>`_
     - rxe_top
     - where the release top's hold buffers sit (study script), and a trial
       top with the scan chains in clock-leaf order (``SCAN_LEAF_ORDER=1``)
       and the release's partitions: SIGNOFF PASS at the top, own top checks
       pass; not released
     - +19.0 (release +20.0)
     - 0
     - +7.9 FF (release +7.3)
     - n/a
     - 0
     - hold buffers 5,151 against 8,838
   * - `throughput at 4,096-byte PDUs <throughput_4k.rst>`_
     - rxe_top
     - RTL testbench, workload at 4,096-byte PDUs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ratio 0.8316 before the repairs, 0.9018 after, against 0.98

   * - `repairs of six faults at the ports <port_repairs.rst>`_, first run
     - rxe_parser, rxe_slice
     - sign-off (``--record``), commit dcd51ef
     - +22.5, +11.6
     - 0
     - +10.5, +3.6 FF
     - n/a
     - 0
     - SIGNOFF PASS at both
   * - `repairs of six faults at the ports <port_repairs.rst>`_, top
     - rxe_top
     - sign-off (``--record``), commit c733e1e, DRC not ended
     - -1.73 (``rst_n`` path)
     - -3.5
     - +3.2 FF
     - n/a
     - 0
     - placed WNS -146.8 on the same paths
   * - `rst_n tree and record run <reset_tree.rst>`_
     - rxe_parser, rxe_slice, rxe_top
     - sign-off (``--record``), commit 63d6d7f
     - +22.5, +11.6, +24.8
     - 0
     - +10.5, +3.6, +8.4 FF
     - n/a
     - 0
     - SIGNOFF PASS, PASS, OPEN (throughput goal); placed top -17.9
   * - `order marks between the output queues, record run <hop_order.rst>`_
     - rxe_parser, rxe_slice, rxe_top
     - sign-off (``--record``), commit 95f1f67
     - +26.4, +11.6, +23.4
     - 0
     - +8.8, +3.6, +6.9 FF
     - n/a
     - 0
     - SIGNOFF PASS, PASS, OPEN (throughput goal); placed parser -6.5

The mutants runs of the testbench are recorded in `mutants <mutants.rst>`_.

RTL freeze was declared at commit b920974. The RTL changed after it once,
for the failing testbench run ``late_load``: command loads are ordered
behind the payload accepted before them by fences in the gearbox streams,
and a load waits for its slot's pending completion (design review, Command
order against buffered payload). The first closing run was the first whole run on
that RTL.
It changed a second time for the three late-load runs that the fences
missed: the parser now carries a mark of each load through its ports and
answers when every beat accepted before the load has left it (design review,
Load marks through the parser). The load marks run was the first whole run
on that RTL.
It changed again for the six faults seen at the ports of release 1.1 (the
repairs run), and for the beat order of a connection that changes port:
each output queue slot of the parser is marked behind the other queue's
beats of its connection (design review, Connection order across the output
queues). The order marks record run was the first whole run on that RTL.

The rows of ``signoff.csv`` and the excerpts in ``signoff/`` are from the
record run of commit 95f1f67, at every level. The release run of commit
c075c47 was compared with the release 1.1 record and matched it, and
release 1.0 of commit 25d24dc was compared with the closing run of commit
95880d4 and matched it.
