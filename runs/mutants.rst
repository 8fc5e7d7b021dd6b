Mutants
=======

The sign-off command's mutants check was added to CI once every testbench
run passed. It draws 30 mutants over all modules of a level and 20 more in
its control logic, and a mutant is caught when a run fails or hangs. The
bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - level
     - first run, all
     - first run, control
     - after the added cases, all
     - after the added cases, control
   * - rxe_slice
     - 23 of 30
     - 13 of 20
     - 24 of 30
     - passed
   * - rxe_parser
     - 22 of 30
     - passed
     - 24 of 30
     - passed
   * - rxe_top
     - 25 of 30
     - passed
     - 28 of 30
     - 17 of 20

The survivors of the first runs pointed to gaps in the testbench: no write
error on a first burst alone, no DATAO mismatch confined to one byte lane,
counters never read above 16, lone beats B on one slice only, and no long
holds of ``awready``, ``wready`` and ``sts_ready``. Cases for each were
added (runs tags, digests, slots and backpressure), and hand-made copies of
15 survivors were run on a copy of the RTL: 11 of them now fail.

The remaining survivors at the slice are the clear of a slot's error bit at
completion (``rxe_slice_axi`` lines 685 to 690), which every load also does,
so no port test can see it; the burst generation bits, which act only when
a replaced command's bursts and completion cross; the input pin skid's
order flag, which only moves a beat of another slot behind a load; and the
burst queue's room count, which needs four short bursts queued while
``awready`` is low. At the parser they are the forwarding from a port's own
write-back buffer, which no test has reached, the configuration beats
against payload at every pipeline distance, and frame control bits of the
first framing unit. Two of the parser's survivors (the LRU compare and the
touch flag) only change which idle cache entry is evicted, and every
eviction is written back, so the ports see the same data. At the top, whose bench is the same, the level passes with 28 of 30 and 17 of
20; its survivors are the same error-bit clear, the slices' input order
flags and the parser's eviction choice. The slice's and the parser's rows
stand in the pending list with their figures, and each survivor still needs
a better test.

Second round
------------

Cases M8, M9 and P6, one-beat bursts under a held ``awready``, reopened and
read-between-beats connections and an excess sweep were added (testbench
of commit 8ccc5ee). The draws of the same seed then gave:

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - run
   * - ``rxe_slice``
     - 27 of 30
     - 18 of 20
     - whole sign-off on commit d19dcee, and the mutants check alone
   * - ``rxe_parser``
     - 27 of 30
     - 18 of 20
     - the mutants check alone, before the excess sweep was added
   * - ``rxe_top``
     - pass
     - pass
     - whole sign-off on commit d19dcee, and CI on commit b31d964

The slice's survivor 9 (the input pin skid's reset of ``pin_ahead``) needs
the late-load case, which the design fails, so it waits for that fix. The
other survivors change nothing that the ports can see, for the reasons
given in the testbench plan, or only lower throughput, which the interface
does not bound.

Third round
-----------

The whole run left fifteen survivors: five at the parser, five at the
slice and five at the top. Each was traced in the RTL and, where a port
sequence could show it, given a case. Five were applied by hand to a copy
of the RTL outside the repository (the top's survivor 0 only in
``u_slice_1``, the parser's 101 only in ``u_port0``, the slice's only in
``u_slice_0``) and run against the case meant for them.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
     - hand mutant
   * - top 22
     - bit 11 of the ``OTHER_PDUS`` counter's sum stuck at 0
     - case C1 (``config``): 2,080 other PDUs, then the counters read
     - fails (expected 2082, seen 34)
   * - slice 101
     - ``open_generation`` read as 1 in the burst extend
     - case M10 (``tags``): a command on its slot's second load must leave
       in full bursts
     - fails (66 beats in 66 bursts, at most 7)
   * - parser 101
     - ``abort_on_fail`` of the pass results stuck at 1
     - case P7 (``digests``) drives a bad TTAG with a bad HDGST, but the
       extra abort finds no open PDU and the slice drops it. Argued
     - passes
   * - slice 24, top 0
     - the clear of a slot's write-error bit at completion, lost for slot
       0xEF or turned into a set for slot 0x2C
     - lone beats B on the second pass's slots of M8, and two lone beats B
       on every slot of every slice, were tried and removed. Argued
     - passes

The rest are argued in the testbench plan (Mutants without a port test):
the parser's check clock gate, ``data_type`` in a failed header's abort,
the forward that keeps its write-back slot and the drain order flag, the
slice's word memory write enable and the destination stage's ready. The
top's survivors 92 and 108 change only the victim of a parser cache
miss. That changes the cycles of ``rxN_ready``, which the interface does
not bound, so they are not equivalent and remain survivors. The input order
flag ``pin_ahead`` (slice 9, top 16) waits for the fix of the slice's input
ordering, which the ``late_load`` run checks.

The mutants check of the top, run alone with the same seed on the RTL of
commit b920974 and the testbench of commit ef2b04b, then gave:

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - ``rxe_top``
     - 28 of 30
     - 18 of 20 (one by a hang)
     - 0, 16, 92, 108

The top's survivor 22 is now caught. The runs of the slice and the parser
were not finished in this round, so their figures still stand as in the
second round.

Cache order check
-----------------

The testbench of commit 441f23a checks the parser cache's replacement order
at the pins, at the end of the ``headers`` run (testbench plan, Cache order
check). Sign-off's bench and mutants checks of the top, run alone on that
commit with the release run's build folder, gave:

.. list-table::
   :header-rows: 1

   * - level
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
   * - ``rxe_top``
     - 29 of 30 (2 proved equivalent)
     - 20 of 20 (1 proved equivalent)
     - 0

Survivors 92 (``touch`` stuck at 1) and 108 (the victim's rank compare
stuck at 0) are caught by ``headers``. Survivor 0, the write-error clear at
completion, stays argued in the testbench plan. Before the check was added
the same sample gave 29 of 30 and 18 of 20 in the release run.

Load marks run
--------------

The sign-off run of commit aa199df, with the load marks in the parser and
the new parts of the ``late_load`` run, caught 28 of 30 and 17 of 20 at the
parser, 27 and 18 at the slice, and 29 and 20 at the top. The top's only
survivor is the slice write master's clear of the write-error bit, argued in
the testbench plan. At the parser, the clock gate's test enable, the own
write-back forward and the frame's ``data_type`` are survivors of earlier
runs with their arguments. The reset of the load marks' done flags is new
and equivalent (testbench plan, Mutants without a port test). A bit of the
pass-result select ``frame_picked`` stuck at 1 survived here as it did in
the release run (there as number 101); the check does not name the bit,
and it has neither a case nor an argument.

Release 1.1 record run
----------------------

The record run of commit c8c3ab5 drew the same sample. It caught 28 of 30
and 18 of 20 at the parser, 27 and 18 at the slice, and 29 and 20 at the
top. Mutant 105 of the parser (``frame_picked`` stuck at 1) forces bit 11
of port 0's pass result, ``f_abort_on_fail``, and testbench case P8 in the
``digests`` run now catches it. The survivors are those of the load marks
run with their arguments: the clock gate's test enable and the own
write-back forward (all), and the reset of the load marks' done flags and
the frame's ``data_type`` (control).
