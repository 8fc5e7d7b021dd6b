First closing sign-off run
==========================

This run was followed by the closing run of commit 95880d4 (runs, closing
sign-off record), whose report excerpts in runs/signoff/ and figures in
runs/signoff.csv replaced this run's.

``make signoff SIGNOFF_ARGS="--record -j 10"`` ran on a fresh clone of
commit 509ea4b, with an empty build folder, on this machine (15 cores,
47 GB). It synthesized every level, laid out the parser and the slice to
GDS, built their views one corner a session, laid out the top with its ECO
stage, ran ``signoff run`` whole on each level in both modes, and then the
project's own checks. Flows ran at 4 threads (``THREADS``, pinned) and
sign-off at 10. It started at 00:06 and the top's sign-off ended 2 hours 32 minutes
later: layouts of the three levels and the partitions' views 15 minutes,
sign-off of the parser 43, the slice 16 and the top 77, with a CI run and
the project's own checks beside them on the same machine.

The partitions are signed off: ``rxe_parser`` and ``rxe_slice`` each have
``SIGNOFF PASS``. The top is **not signed off**: its run ended ``SIGNOFF FAIL`` with 28 checks passed and the slack check failed. Its
only failing items are two single ends in the slack check, one setup end
0.44 ps short at SS and one hold end 1.18 ps short at FF.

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
     - ``SIGNOFF FAIL`` (28 passed, slack failed)
     - -0.44
     - -1.18
     - 416.8
     - 70,834

The top's two misses::

  fail setup/func/SS: -0.000439 ns (at least 0), cmd_data[101] to u_command_dist.u_skid.out_word[101]$_DFFE_PP_/D; 1 of 47335 endpoints miss
  fail hold/func/FF: -0.001177 ns (at least 0), g_gearbox[1].u_gearbox.entry_data[425]$_DFF_P_/QN to g_gearbox[1].u_gearbox.u_store_high.u_macro/wd_in[169]; 1 of 47334 endpoints miss

The setup end is a command port path from the north pins. The same
region, at the corner of ``u_slice_0`` beside the strip, overflowed at
global route in two trial layouts, where ``cmd_data`` wires crossed the
channel to command-distribution cells placed above the slice, and flat
timing of this run reads the same port paths at -5.8 ps (TNS -18.6 ps over
six ends, all in ``u_command_dist.u_skid``), every boundary group between
the levels being positive. The hold end is a gearbox SRAM write-data pin,
whose view is typical only and carries the doubled derate. The ECO stage
read the routed top at +1.3 ps setup and +2.7 ps hold on the router's
extraction. A trial of the ECO aiming 10 ps of setup and 5 ps of hold on
that extraction, on this run's partitions, left -3.7 ps of setup, because
its hold repair reached 1,506 nets, and was not kept.

Report excerpts for each level are in runs/signoff/ (each check's status
and time, every item that did not pass, the notes and the figures), and the
figures are in runs/signoff.csv, which the run wrote with ``--record``.

Classes burned down
-------------------

Each class below was judged at placement or global route on trial layouts
before the whole run. The figures before are from the whole run of commit
3a57a0b (runs, whole sign-off record), those after from this run.

.. list-table::
   :header-rows: 1

   * - class
     - before (commit 3a57a0b)
     - after (commit 509ea4b)
   * - command load against buffered payload
     - ``late_load`` fails, a listed miss
     - ``late_load`` passes and is in the run list, with the reviewer's
       cases in ``fences``; three runs outside the interface's stated
       traffic fail and are listed misses
   * - port buffers at the top
     - 2,440 ports with no buffer, a ``tool:`` row
     - electrical 13 of 13 at the top; 2,440 buffers beside their pins
       (own floorplan check)
   * - clock slew at the top's register pins, TT (own check)
     - 60.06 ps
     - 42.4 ps
   * - parser placed slack (worst)
     - -7.27 ps
     - +25.9 ps, placed utilization 59.8%
   * - hold at FF (sign-off)
     - parser +5.8, slice +0.4, top +9.4 ps
     - parser +9.2, slice +14.6, top -1.2 ps
   * - setup at SS (sign-off)
     - parser +21.0, slice +17.4, top +8.0 ps
     - parser +33.2, slice +10.7, top -0.4 ps
   * - CI
     - flow to placement, 26 minutes
     - every level routed and checked, equivalence of the routed
       netlists, coverage; 29.5 minutes on commit 509ea4b
   * - outline goals
     - not in the limits
     - 31,782, 23,983 and 185,152 um², aspect 1.2999, goals pass
   * - cells after synthesis
     - 336,962
     - 342,268 after synthesis (parser 88,226, slices 4 x 45,802, top 70,834)

Command load against buffered payload
  The RTL changed after freeze for the failing ``late_load`` run. Every
  beat B accepted at the ``cmd_`` pins now places a fence in its slice's
  gearbox stream ten cycles later, and the slice takes the load only
  together with its fence, so the load no longer overtakes payload that
  has left the parser. A load also waits while its slot's ended command
  has a completion to post. The design review (Command order against
  buffered payload) works the change through the interface's rules case by
  case. The fence covers a parser latency of about 23 cycles: a beat that
  waits inside a parser port stalled by a full gearbox, or behind a beat of
  many PDU headers, reaches the gearbox behind the fence. The interface
  states the traffic under which the rule holds, and three runs that leave
  it (``late_load_full``, ``late_load_shared``, ``late_load_passes``) are
  listed misses in ``signoff/pending``. A fence line of 24 stages, which
  would cover 38 cycles, was tried and not kept, because payload accepted
  up to 13 cycles after a beat B then reached the replaced command's
  buffer and the ``slots`` run failed.

Port buffers at the top
  Every offload-engine and AXI port that a partition pin drives or reads
  has a buffer at the top, placed before global placement in a column
  between the die edge and the parser or between the slices and the die
  edge, in the row of its two pins, and kept out of later repair. The
  column west of the parser took 1.728 um from the strip, so the die, the
  slices, the straps and the bumps stay where they were. The partitions'
  die-pin budgets were set again from flat timing of the top with its
  buffers (specification, Partition port budgets). Three rounds on trial
  layouts followed: the slices' AXI inputs went from 309 to 284 ps inside
  and their minimum input delay from -25 to -10 ps, as the window at the
  write buffer's data registers needs, and their outputs got a minimum
  output delay of -20 ps after the top's global route read -12.1 ps of hold
  at ``axi*_wdata``.

Top after routing
  With the fences the top's gearbox paths from ``in_ready`` carried hold
  buffers that the routed layout did not need (74 ps of hold slack), and
  ``axi0_bready`` lost 33 ps in its low-Vt port buffer. The ECO stage now
  swaps port buffers on paths short of setup for their SLVT twins and
  takes such hold buffers out where hold keeps 10 ps, before its setup
  repair. On global routes, a second repair round follows when the nets
  that the first rebuilt are routed round congestion, as one detour had
  taken a gearbox path from +13.6 to -76.8 ps.

Clock slew at the top
  The top's tree is built with a sink cluster diameter of 30 um, so the
  leaves behind the gearbox clock gates no longer spread over 120 um.

Parser placed slack
  The timing-driven placer stops near zero slack, and the parser had no
  setup repair between placement and the tree, so the spread framing loop
  and byte shifters set its placed slack at -7 to -8 ps, at a different
  end with each placer seed. A repair with few cells and a 10 ps margin
  now follows the placement's design repair. The first version of it,
  which resized every cell, took the placed utilization to 60.2%.

Hold margin
  The partitions' hold repair aims 20 ps (slice) and 15 ps (parser) above
  zero in place of 10, and the slices' AXI inputs got the minimum input
  delay above.

What failed or went unchecked
-----------------------------

- The top's two slack ends above, and the same command port paths in flat
  timing. Neither has a fix in this run.
- The late-load misses: ``late_load_full``, ``late_load_shared`` and
  ``late_load_passes`` fail as listed, since the fence covers only what has
  left the parser.
- The flow's own final report of the top reads -0.26 ps of setup (listed
  as ``routed-rxe_top``).
- The RTL change redrew the slice's mutants: survivors 11 (the reset of
  ``spare_valid``) and 104 (the reset value of ``recent`` in the slot
  context) are new and have neither a case nor an argument yet. Survivors
  92 and 108 at the top (the parser cache's victim choice) change only the
  timing of ``rxN_ready`` and have no case.
- Interior pins of the top's clock tree read up to 142.5 ps at TT
  (``clkbuf_6_2__f_clk/A``); neither the project's clock-slew check nor
  sign-off judges pins other than register clock pins, which read 42.4 ps.
- The project's own checks were run on this run's build folder beside the
  sign-off runs (clock slew, floorplan, SLVT share, quiet-rail drop, bench,
  alarm, scan shift, four-state reset, flat timing and the checks' self
  tests), and all passed. The run's own-check phase, which repeats them in
  sequence after the sign-off runs, had not ended when this record was
  written, and its outcome is not recorded here.
