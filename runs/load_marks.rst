Load marks
==========

The late-load rule of the interface (Commands) says that a load accepted 16
or more cycles after the last beat of a command's last PDU was accepted does
not replace that command. Three testbench runs broke it, and stood in
``signoff/pending`` as project rows:

.. list-table::
   :header-rows: 1

   * - row
     - traffic
     - cause
   * - ``bench-late_load_full``
     - slice 0 held 200 cycles on AW and W, A's last beat on port 0 behind
       a filler of slice 0, load 20 cycles later
     - A's last beat waits in parser port 0, stopped by the full gearbox
   * - ``bench-late_load_shared``
     - the same with A on slice 2, never held
     - A's last beat waits behind a beat of slice 0 at the port's queue head
   * - ``bench-late_load_passes``
     - A's last beat behind a beat of eight PDU headers, no back-pressure
     - the header passes delay A's beat past the fence

The fence of a load was placed in its gearbox stream ten cycles after beat
B, which orders the load only against beats that have left the parser by
then. The first attempt (the fences themselves, design review, Command order
against buffered payload) and a trial with a longer delay line (recorded
there) both missed, because no fixed delay covers a credit stall.

Change
------

The fence is now decided in the parser (specification, Parser, Load marks;
Top, Load marks). Beat B of a load sends ``load_mark`` and ``load_slice``
to the parser. Each port numbers its beats as they reach its pin register
and carries the numbers through its stages. A mark records the next number
of each port, later beats for its slice wait at the output queue heads, and
the parser answers with ``load_fence`` once neither port holds an earlier
beat. The top places the fence with the delay of a beat, so the gearbox's
ticket counts exactly the beats that left before it. The parser gained three
input pins and one output pin.

The change was reviewed before and during the work (design review, Load
marks through the parser). The review found two faults, and the new
testbench parts found one more:

.. list-table::
   :header-rows: 1

   * - fault
     - seen in
     - fix
   * - beats that leave the parser without payload let a port's numbers run
       past a 5-bit compare while an older beat waits
     - review (worked case)
     - an input port stops while its numbers span 12 or more
   * - the interface's ``cmd_ready`` bound counted holds of the load's own
       slice only
     - review (worked case)
     - the bound counts holds of any slice
   * - a port that had passed every beat before a waiting mark ran its
       numbers 16 past the mark while the other port was stalled, and the
       load's own payload then passed its fence and was lost
     - ``skipped_beats_behind``, failing on commit 8dc904b
     - a port's done flag for each mark stays set (commit e0b6e00)

Two statements of the interface were tighter than the design: the command
port takes one more beat after the beat B that leaves three loads waiting,
and an input port takes up to three beats after the eleventh. The testbench
parts ``four_loads_waiting`` and ``skipped_beats_ahead`` failed on them, and
the interface now states what the design keeps; both parts check the new
text exactly.

With the numbers, holds and marks the parser came to 88,997 cells after
synthesis (88,226 before) and placed at 60.2% at its width of 65.07 um, so it
was widened by 20 sites to 66.15 um, where it places at 59.3%. The strip
gave up the 1.08 um, and the top's outline did not change.

The message model's rules do not change: it already requires that a load
after a command's last PDU never replaces it, which the marks now keep in
the RTL. The slot context model has no fence, as before. ``make model`` ran
on commit 26bcfc5 and passed (command life 7,915,614 states in 86 s,
parser state 37,083 in 45 s, slice context 680,510 in 58 s).

Testbench
---------

The three late-load runs now pass and are parts of the ``late_load`` run,
with five new parts (testbench plan, Runs). All twelve runs of the list
pass on the RTL. The cost of the marks was measured with the new part
``loads_in_traffic``, which sends each round's loads while the previous
round streams:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``load_traffic_write_ratio``
   * - release 1.0 (fixed fence delay)
     - 0.8690
   * - load marks
     - 0.8323

The sustained ``workload`` run loads its commands before traffic and still
reads 1.0000. In ``long_hold_other_slice`` (slice 0 held 6,000 cycles,
loads for slice 1), ``cmd_ready`` was low for at most 4,615 cycles against
the interface's bound of 7,538, and both input ports were low for about
5,800 cycles, since the payload of slice 1 after its loads waits for the
beats of slice 0 ahead of them. These figures are from the sign-off run's
RTL bench logs (4,610 cycles of ``cmd_ready`` low there).

Sign-off
--------

``make signoff`` (``--record``, sign-off at ``-j 10``, flows at 4 threads)
ran on a fresh clone of commit aa199df with an empty build folder and an
empty home folder. It took 2 hours 24 minutes and ended with exit status 0.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - cells after synthesis
     - mutants caught (all, control)
   * - ``rxe_parser``
     - ``SIGNOFF PASS`` (28 passed)
     - +29.0 (was +33.2)
     - +8.8 (was +9.2)
     - 101.1
     - 88,997 (was 88,226)
     - 28 of 30, 17 of 20
   * - ``rxe_slice``
     - ``SIGNOFF PASS`` (28 passed)
     - +10.7
     - +14.6
     - 47.8
     - 45,802
     - 27 of 30, 18 of 20
   * - ``rxe_top``
     - ``SIGNOFF PASS`` (29 passed)
     - +10.3 (was +6.2)
     - +6.1 (was +5.7)
     - 414.0
     - 70,820
     - 29 of 30, 20 of 20

The "was" figures are release 1.0's. The record check had nothing to
compare with a ``--record`` run, and the run wrote runs/signoff.csv. The
verdict lines::

  SIGNOFF PASS rxe_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every one of the project's own checks passed: clock slew at register pins
(parser 48.3 ps, slice 45.7 ps, top 34.7 ps at TT against 60 ps), the
floorplan rules (parser 59.3% and slice 59.2% placed, widest channel
4.43 um, 2,440 port buffers beside their pins), SLVT share (7.3%, 6.5% and
11.4%), quiet-rail drop (0.24% ``VDDQ``, 0.21% ``VSSQ``), all twelve
testbench runs, the alarm stall (3 cycles), scan shift (8, 8 and 48 chains)
and four-state reset simulations of the netlists, flat timing (no path
misses in either mode, flat timing record) and the checks' self tests.
Report excerpts are in runs/signoff/. Paths and power that touch the SRAMs
and the sensor rest on typical-only views and are estimates.

``signoff/pending`` is empty, so under the specification's rule the design
is signed off by this run.

What stays open or unchecked
----------------------------

- No ``--release`` run was made of commit aa199df; release 1.0 (commit
  25d24dc) stays the last release, without the load marks. ``make handoff``
  ran on this run's layouts and read back PASS at every level (hand-off
  record), without a repeat of its fault test.
- Sign-off's mutants check left survivors that the testbench plan argues,
  and one that it does not: a bit of the parser's pass-result select
  (``frame_picked``) stuck at 1, for which the check names no bit. The new
  survivor in the load marks (the reset of the done flags) is equivalent,
  with its argument in the testbench plan.
- A load holds later payload of its slice at the parser's output until
  both ports have passed on the beats before it, so a credit stall of one
  slice also delays the other port's payload for a slice that has a waiting
  load. The interface states it. The cost without back-pressure is the
  ``loads_in_traffic`` figure above.
- The top holds 12,737 hold buffers of 100,096 placed cells, against 26,134
  of 113,871 in release 1.0. The breakdown by scan path and the ECO stage's
  overshoot were measured only on the release layout (release 1.0 record).
- Interior pins of the clock trees read up to 93.8 ps at TT; only register
  clock pins are judged.
