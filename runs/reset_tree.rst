The rst_n tree and the record run of the repairs
=================================================

The top of the previous round (commit c733e1e) missed setup by 1.73 ps at
SS on the path from ``rst_n`` to ``axi3_wvalid``, and its placement read
-146.8 ps on the same paths. These paths run from the north ``rst_n`` pin to
the reset gates of the AXI ``awvalid`` and ``wvalid`` pins in the east
margin, up to 700 um, and have one period less the AXI output budget
(714 - 355 = 359 ps). The placement repair had made the net a chain of
about twenty ``INVx6`` stages, most of them a few microns apart, with one
unbuffered 225 um wire across the channel between slices 0 and 1:

.. code-block:: text

   rebuffer18966/Y (INVx5_ASAP7_75t_SL)          9.68  106.36 v
   load_slew19558/Y (BUFx12f_ASAP7_75t_SL)      25.25  133.78 v
   load_slew19559/A (BUFx6f_ASAP7_75t_SL)      112.47  246.26 v   (339.8 ps slew)
   ...
   _090478_/Y (AND2x4_ASAP7_75t_R)              36.18  508.41 ^
   axi3_wvalid (out)                                   508.97 ^
                                                      -149.97   slack (VIOLATED)

Fix
---

``flow/rxe_top/reset_tree.tcl``, sourced by the port step before global
placement, builds a tree of eight ``BUFx12f`` stages at sites it takes from
the partitions' places (specification, Floorplan, port buffers), and a ninth
buffer beside the pin for the synchronizer. The cells and nets are kept from
later repair, and the router keeps the tree's nets on M6 and M7. The
placement estimate reads those layers too. On average wires a straight chain
of the same cells read -166.8 ps, and on the placed design of commit c733e1e
with the old tree taken out, the new one read +34.9 ps.

With the tree, the first layout's AXI ``awready`` inputs of all four slices
missed hold by 1.5 to 3.6 ps in the router's extraction. Their hold is set
by the slices' clock lead over the top's mean arrival (25 ps), while the AXI
inputs had 44.8 ps of setup and the AXI outputs 27.2 ps. The lead is now
15 ps (specification, Clock Trees, partition clock pins).

Legalizing the repaired placement moved cells by up to 76 um and left a
command path into slice 3 at -47.5 ps at placement (+22.6 ps before the
legalization). The repair step now legalizes and repairs once more, so
that the detailed placement step moves nothing, and the path reads
-17.9 ps.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - commit c733e1e
     - this round
   * - placed WNS (estimate)
     - -146.8 (``rst_n`` paths)
     - -17.9 (command path into slice 3)
   * - ``rst_n`` to ``axi3_wvalid``, placed
     - -150.0
     - +34.9
   * - routed setup / hold, router's extraction
     - +6.3 / +1.5
     - +21.2 / +8.5
   * - ``rst_n`` to ``axi3_wvalid``, routed
     - -1.73 (sign-off)
     - +54.1 (router's extraction)
   * - slices' ``awready`` hold, routed
     - +3.2 (sign-off, worst hold)
     - +15.8 (router's extraction)

Hand-off constraints of the ``rst_n`` paths
-------------------------------------------

The read-back of the previous round failed at the top: the hand-off
constraints gave 13.6 ps of setup at SS where the project's constraints gave
6.0 ps. The timer holds a maximum delay that ends at an output port against
that port's output delay alone, without the clock arrival of the reference
pin. The hand-off constraints write each output delay with that arrival
already taken from it (465.3 ps at SS), so the one-period bound from
``rst_n`` to the AXI valid pins became 714 + 110.3 = 824.3 ps in place of
359 ps, and the worst setup moved to a register path. The hand-off script
now writes the bound to those output ports once more, less the same arrival
(248.664 ps at SS, 349.787 ps at TT, 403.107 ps at FF), which outranks the
original, and the original still bounds the path into the synchronizer.
On the layouts of commit c733e1e the top's read-back then equalled the
project's figures in both modes at every corner, and a copy with the
command ports' delays removed at SS and the old TT constraints failed with
exit 1.

Record run
----------

``make -j 3 signoff SIGNOFF_ARGS="--record -j 10"`` ran in a clean clone of
commit 63d6d7f under the project's usual place, with an empty build folder,
in 3 h 27 min (layouts 15 min, sign-off 50, 21 and 104 min, own checks 17):

.. code-block:: text

   SIGNOFF PASS rxe_parser: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rxe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  goals        3 of 4 items passed, 0 s
           fail write_throughput_ratio: 0.90176 (at least 0.98) [open: ...]
   SIGNOFF OPEN rxe_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

The top passes every check but the throughput goal, which is listed in
``signoff/pending``. The lock check compared the shared lock at every level
(2 of 2). The partitions' layouts and figures are the same as in the record
run of commit dcd51ef. Every own check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - rxe_parser
     - rxe_slice
     - rxe_top
   * - setup at SS / hold at FF (sign-off)
     - +22.5 / +10.5
     - +11.6 / +3.6
     - +24.8 / +8.4
   * - static IR drop, ``VDD`` / ``VSS``
     - 0.90%
     - 0.97%
     - 1.34% / 1.29%
   * - power at TT (estimate)
     - 94.5 mW
     - 45.3 mW
     - 388.8 mW, 305.7 of it in the partitions and SRAMs
   * - synthesized cells
     - 90,408
     - 44,582
     - 71,615 (339,698 over all levels)
   * - clock slew at SS, every tree pin / TT, register pins
     - 52.6 / 41.3 ps
     - 60.4 / 44.7 ps
     - 55.9 / 40.8 ps
   * - SLVT share (routed)
     - 7.3%
     - 5.9%
     - 15.6%

Flat timing passed in both modes; its worst crossings were +28.6 ps of setup
(``axi1_wready`` into slice 1) and +9.2 ps of hold (``axi0_awready`` into
slice 0). The quiet rails dropped 0.24% (``VDDQ``) and 0.21% (``VSSQ``) in
the own check. The top's SLVT share rose from 8.0% (commit c733e1e) to
15.6%, within the 25% limit; the cause was not traced.

Hand-off
--------

``make handoff THREADS=4`` ran in a second clone, of commit bd8c01c, on the
record run's layouts (30 min). The top was laid out again there, because its
flow settings name the clone's own path, and its DEF came out the same. Every
level read back clean in both modes at SS, TT and FF:

.. code-block:: text

   level      mode  corner findings unannotated  setup WNS    setup TNS   hold WNS     hold TNS constraints
   rxe_top    func  SS            0           0     19.211        0.000     18.198        0.000 same
   rxe_top    func  FF            0           0    126.204        0.000      8.501        0.000 same
   rxe_top    shift SS            0           0     42.903        0.000     18.198        0.000 same
     rxe_parser PASS
     rxe_slice PASS
     rxe_top PASS

CI
--

``bash .ci/run`` with an empty ``HOME`` on a clean clone of commit 300e5b9
passed all 27 steps in 32 min, the top's placed slack at -17.9 ps among
them.

What failed or went unchecked
-----------------------------

- The throughput goal stays open (0.9018 against 0.98), and with it the
  top's sign-off verdict (``SIGNOFF OPEN``).
- ``hop_order`` still fails at 8 of 40 seeds; the RTL is unchanged.
- The second placement repair changed no cell on the failing command path
  into slice 3 (the repair left it at -55.1 ps by its own reading); the path
  came to -17.9 ps at placement through the legalization before the repair,
  and it meets timing after the tree.
- The record run's bench, coverage and mutants checks ran on the testbench of
  commit 63d6d7f. The slice cache check of ``slots`` and the held resets of
  ``resets`` came after it and ran in CI and in ``make bench`` alone.
