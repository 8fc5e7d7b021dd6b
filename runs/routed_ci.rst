Routed CI
=========

CI with the clock-leaf order setting off
----------------------------------------

``bash .ci/run`` ran on a fresh clone of commit c9a9074, which adds the flow
setting ``SCAN_LEAF_ORDER`` (0 by default) and the hold study to release
1.1, with an empty build folder and an empty ``HOME``, in 15 minutes 44
seconds: 26 passed, 0 failed and none open. The routed reports equal those
below, and the final DEF of every level equals the release run's byte for
byte, so the setting at 0 leaves the layouts as they were.

CI on release 1.1
-----------------

``bash .ci/run`` ran on a fresh clone of commit fe868fa (release 1.1, commit
c075c47, with the release records on top) with an empty build folder and an
empty ``HOME``, in 15 minutes 46 seconds: 26 passed, 0 failed and none open.
The routed reports equal those of the clock-path limit design below::

  routed rxe_parser: 0 violations (0 in the report), all nets routed: yes, setup 32.0023 ps, hold 3.39107 ps
  routed rxe_slice: 0 violations (0 in the report), all nets routed: yes, setup 13.3215 ps, hold 9.00642 ps
  routed rxe_top: 0 violations (0 in the report), all nets routed: yes, setup 4.98913 ps, hold 5.17227 ps

CI on the clock-path limit design
---------------------------------

``bash .ci/run`` ran on a fresh clone of commit e02e53a (the record run's
commit c8c3ab5 with its records on top) with an empty build folder and an
empty ``HOME``, in 17 minutes 41 seconds, while ``make handoff`` ran at 2
threads beside it: 26 passed, 0 failed and none open. The routed reports::

  routed rxe_parser: 0 violations (0 in the report), all nets routed: yes, setup 32.0023 ps, hold 3.39107 ps
  routed rxe_slice: 0 violations (0 in the report), all nets routed: yes, setup 13.3215 ps, hold 9.00642 ps
  routed rxe_top: 0 violations (0 in the report), all nets routed: yes, setup 4.98913 ps, hold 5.17227 ps

Placed slack read 0.00 ps WNS and TNS at every level, the top included (it
read -20.29 ps before the rows east of the strip were cut). The layouts are
the record run's, byte for byte.

CI on the load marks design
---------------------------

``bash .ci/run`` ran on a fresh clone of commit 5ed547b (the load marks run's
commit aa199df with its records on top) with an empty build folder and an
empty ``HOME``, in 16 minutes 32 seconds, while ``make handoff`` ran at 2
threads beside it: 26 passed, 0 failed and none open, since
``signoff/pending`` is empty. The three late-load runs are no longer run
apart; they are parts of the ``late_load`` run of the bench check. The
routed reports::

  routed rxe_parser: 0 violations (0 in the report), all nets routed: yes, setup 24.895 ps, hold 9.88287 ps
  routed rxe_slice: 0 violations (0 in the report), all nets routed: yes, setup 10.995 ps, hold 15.779 ps
  routed rxe_top: 0 violations (0 in the report), all nets routed: yes, setup 10.6386 ps, hold 7.59966 ps

Placed slack read 0.00 ps WNS and TNS at the parser and the slice, and
-20.29 ps WNS and -35.92 ps TNS at the top, against the -35.7 ps limit on
WNS. Sign-off's mutants check caught 28 of 30 and 17 of 20 at the parser, 27
and 18 at the slice, and 29 and 20 at the top, as in the sign-off run.
CI ran again on a fresh clone of commit 54c8e2b, which adds only records and
documents, with the same outcome (26 passed, 0 failed, none open) in 16
minutes 24 seconds.

CI after release 1.0
--------------------

``bash .ci/run`` ran on a fresh clone of commit 5f27000 (release 1.0 of
commit 25d24dc with the cache order check in the testbench, documents and
records on top) with an empty build folder and an empty ``HOME``, in 21
minutes 11 seconds: 26 passed, 0 failed, and 3 open, the three late-load
misses of ``signoff/pending``. The top's routed check, which the finish
report's per-corner reading now lets pass, is among the passed. The routed
reports::

  routed rxe_parser: 0 violations (0 in the report), all nets routed: yes, setup 33.6992 ps, hold 11.4324 ps
  routed rxe_slice: 0 violations (0 in the report), all nets routed: yes, setup 10.995 ps, hold 15.779 ps
  routed rxe_top: 0 violations (0 in the report), all nets routed: yes, setup 2.39507 ps, hold 9.31751 ps

Placed slack read 0.00 ps WNS and TNS at every level against the -35.7 ps
limit. Sign-off's mutants check of the top caught 29 of 30 and 20 of 20
control mutants; the parser and the slice caught 27 and 18 each. The
commits after 5f27000 change documents and records only.

CI on the closing design
------------------------

``bash .ci/run`` ran on a fresh clone of commit 59ed042 (the closing run's
commit 95880d4 with documents, records and the floorplan check's logging
fix on top) with an empty build folder and an empty ``HOME``, in 21 minutes
37 seconds: 25 passed, 0 failed, and 4 open, the rows of
``signoff/pending`` (``routed-rxe_top`` and the three late-load misses).
The routed reports::

  routed rxe_parser: 0 violations (0 in the report), all nets routed: yes, setup 34.7628 ps, hold 10.5593 ps
  routed rxe_slice: 0 violations (0 in the report), all nets routed: yes, setup 11.6205 ps, hold 16.0561 ps
  routed rxe_top: 0 violations (0 in the report), all nets routed: yes, setup -1.41669 ps, hold 9.31751 ps

Placed slack read 0.00 ps WNS and TNS at every level against the -35.7 ps
limit.

CI now takes every level through detailed routing. The partitions are built
side by side with four threads each, their final views follow, and the top
is routed on them. Each level's checks then run one after another in the
background: the routed-report check, equivalence of the routed netlist with
the RTL (``make equiv-final-LEVEL``), early sign-off, the macro and supply
checks, the floorplan check and the placed slack, the last four on the
placed layout as before. The sign-off command's lock, design, bench,
coverage and mutants checks run from the start beside the flow, with three
threads for the top and two for each partition, so that they and the two
partition flows take the 15 cores.

Routed reports
--------------

``scripts/routed_report.sh`` reads the flow's own figures of a level: the
violations of the router's last report (``5_route_drc.rpt``) and of its
last iteration in ``5_2_route.log``, the flow's routed-net check, which
stops the flow on an unrouted net and is followed by the design area line,
and the worst setup and hold slack of the finish stage (``6_report.json``).
It exits 2 when a figure can't be read. On the layouts of commit 3a57a0b::

  routed rxe_parser: 0 violations (0 in the report), all nets routed: yes, setup 19.5013 ps, hold 4.16872 ps
  routed rxe_slice: 0 violations (0 in the report), all nets routed: yes, setup 20.287 ps, hold -3.75996 ps
  routed rxe_top: 0 violations (0 in the report), all nets routed: yes, setup 5.56448 ps, hold 9.65738 ps

The slice fails on hold: 77 ends at the fast corner, the worst from
``axi_wready`` into ``u_axi.axi_wdata[144]$_DFFE_PP_``. Sign-off's own
extraction of the same layout reads +0.4 ps, and flat timing puts that
crossing at +7.8 ps in the top. The step ``routed-rxe_slice`` is listed in
``signoff/pending`` until the slice's hold is repaired in the flow.

With ``--selftest DIR`` the check runs on spoiled copies of a clean level's
reports, and CI runs it on the parser. Each copy fails as it must::

  marker: exit 1, routed rxe_parser: 0 violations (1 in the report), ...
  count: exit 1, routed rxe_parser: 3 violations (0 in the report), ...
  unrouted: exit 1, ... all nets routed: no, ...
  setup: exit 1, ... setup -0.5 ps, hold 4.16872 ps
  hold: exit 1, ... setup 19.5013 ps, hold -0.5 ps
  no_report: exit 2, routed rxe_parser: 0 violations (? in the report), ...
  no_slack: exit 2, ... setup ? ps, hold ? ps
  cut_log: exit 2, routed rxe_parser: ? violations (0 in the report), all nets routed: ?, ...

Times
-----

The pieces were run on a copy of the complete build of commit 3a57a0b, with
the thread counts that CI gives them. The flow's times are from earlier
runs at four threads, and the mutants' from CI on a clean checkout of
commit 3a57a0b at three threads.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - time
   * - flow of the parser and the slice, side by side, to routing
     - 4 each
     - about 12 min
   * - final partition views
     - 4
     - 1.1 min
   * - flow of the top to routing
     - 4
     - about 6 min
   * - coverage check, each level
     - 2 or 3
     - 89 to 94 s
   * - mutants check, top, parser, slice
     - 3
     - 27.4, 11.8, 8.4 min
   * - routed-report check, each level, and its self-test
     - 1
     - under 3 s
   * - equivalence of the routed netlist, parser, slice
     - 2
     - 59 s, 24 s
   * - equivalence of the routed netlist, top
     - 4
     - 21 s
   * - early sign-off on the placed layout, parser, slice
     - 2
     - 7.1 min, 5.4 min
   * - early sign-off on the placed layout, top
     - 4
     - 4.6 min
   * - checks of one level after its flow, parser, slice
     - 2
     - 9.3 min, 6.6 min
   * - checks of the top after its flow
     - 4
     - 6.9 min

The two longest paths are nearly equal: the top's sign-off checks, about
29 min with the mutants at three threads, and the flow with the top's checks
behind it, about 12 + 1 + 6 + 7 = 26 min. The whole of CI is estimated at
30 to 35 min, against 180 min allowed.

Not run here: the whole of CI from a clean checkout, the flow itself, and
the mutants check with two threads at the partitions.
