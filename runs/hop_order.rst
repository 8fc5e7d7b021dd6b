Beat order of a connection that changes port
=============================================

A stress run sends ten connections' commands (4 blocks of 512 bytes, some
behind a PDU of another type, data in H2CData PDUs of 100 to 900 bytes) in
bursts of 1 to 400 bytes on a port drawn at random, so the connections move
between ``rx0`` and ``rx1`` all the time, while each slice's ``awready`` and
``wready`` are held in 30% of the time. It is the testbench run
``hop_order``, outside the run list, and ``make bench-hop-order`` runs it at
seeds 1 to 40. On the RTL of commit dcd51ef it fails at 8 of the 40:

.. code-block:: text

   hop order fails at seeds 5 10 21 25 32 34 35 40
   seed 32: ERROR cycle 1514 test hop_order (start): axi3 command 4 byte 1767 (block 3, 207) expected 60 seen 24

The same run failed on the RTL before this round's repairs, at other seeds.
Host memory receives a run of bytes of one beat in the place of the beat
before it. The interface requires the order of a connection's bytes across
ports to be the order of acceptance, so this is a fault of the RTL.

Cause
-----

At seed 32, connection 217 (slice 3, slot 169) has a 38-byte beat accepted
on ``rx1`` at cycle 1283 and its next beat, 5 bytes, on ``rx0`` at 1284,
which is a legal change of port. Port 1 pushes the older beat into its
output queue at 1297, and port 0 the newer one into its own at 1305, while
slice 3's gearbox credit is 0 behind the held AXI writes. From 1306 both
queue heads name slice 3. The credit returns at 1388, both heads are ready,
and the output unit's alternating grant for two heads of one slice
(``favor1`` in ``rxe_parser_output``) gives port 0 the turn, so the newer
beat issues first. The gearbox packs beats in the order they arrive, and
the W beats at 0x6120a460 and 0x6120a480 carry the 5-byte beat ahead of
the 38-byte one. Every stage after the gearbox matches its input byte for
byte, and the testbench's slave records what the W beats carry.

The checks of the input stage keep a connection's order only until its
older beat has reached its own port's output queue: the input slot marks
hold a newer beat while the older one is in the other port's input slots,
and the connection's state moves to the other port only once the older beat
has left stages B to K. Nothing orders the two output queues.

Mend
----

Each output queue slot takes a mark for each slot of the other queue that
holds a beat of the same connection when it is pushed. A mark clears when
that slot issues, and a queue head waits while a mark of its slot is set
(commit 2a93979, 8 flops and four 10-bit compares in ``rxe_parser_output``).
The connection's state moves to the other port only once its beats have
left F to K, so a matching beat in the other queue is always older, and
the waits never form a cycle (design review, Connection order across the
output queues).

The case in the run list is the end of the ``backpressure`` run (commit
ddec135): in eight rounds one slice is held on AW and W while one port
takes beats of that slice's command, each followed by 8 bytes of a
connection C of another slice on the same port and C's next 8 bytes on the
other port, over both port directions, aligned and unaligned buffers and
hop delays of 0 to 7 cycles. The first beat that the held slice cannot take
stays at the head of its port with C's older beat behind it, while C's
newer beat finds its own slice idle, so the case does not depend on the
alternating grant. The analysed instance above, two heads for one slice
and the grant's turn, is reached only by ``hop_order``.

.. code-block:: text

   RTL before the mend:  ERROR cycle 14308 test backpressure (port order): axi1 command 57 byte 1272 (block 2, 232) expected 41 seen fb
   RTL with the mend:    BENCH PASS

Every one of the eight rounds wrote C's bytes out of order on the RTL
before the mend (16 to 18 wrong bytes a round, in a build that went on
after errors). The rounds add 16,166 cycles to the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before the mend (e41a2ed)
     - with the mend
   * - ``backpressure`` (run list)
     - fails in its first port order round
     - passes
   * - ``hop_order``, seeds 1 to 40
     - fails at 5, 10, 21, 25, 32, 34, 35 and 40
     - passes at all 40
   * - ``hop_order`` with AW and W held together, seeds 1 to 4, 6, 7
     - not run
     - passes
   * - workload ``write_ratio`` at 4,096-byte PDUs
     - 0.9018 (115.425 bytes per cycle)
     - 0.9018 (115.425 bytes per cycle)
   * - workload, 65,024-byte PDUs
     - 1.0000
     - 1.0000
   * - ``segment_runs`` write bytes per cycle
     - 90.658
     - 90.658
   * - ``loads_in_traffic`` write ratio
     - 0.8967 (114.782 bytes per cycle)
     - 0.8967 (114.782 bytes per cycle)

Every FIGURE line of ``workload``, ``segment_runs`` and ``late_load`` is the
same before and after. The figures before the mend are from the bench of
e41a2ed, and those with it from the same bench with the mend applied.

Layout
------

The mend changes the parser alone, and commit c32f0a8 gives the parser the
repair stage after detailed routing that the top already had, with hold
repair only where an end misses its margin. Every level was laid out once
more and signed off whole: ``make -j 3 signoff SIGNOFF_ARGS="--record -j
10"`` in a clean clone of commit 95f1f67 with an empty build folder and an
empty HOME, 2 h 56 min, make exit 0.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed WNS
     - after detailed routing (router extraction)
     - sign-off setup (SS)
     - sign-off hold (FF)
     - verdict
   * - rxe_parser
     - 90,445 (90,408 before)
     - -6.5 (a CRC path in port 1)
     - setup +23.8, hold +1.0, after the repair +9.4 (1 cell resized, 2 nets routed again)
     - +26.4
     - +8.8
     - SIGNOFF PASS, 28 passed
   * - rxe_slice
     - 44,582
     - 0.0
     - unchanged layout
     - +11.6
     - +3.6
     - SIGNOFF PASS, 28 passed
   * - rxe_top
     - 72,065 (71,615 before)
     - 0.0 (-17.9 before)
     - setup +17.5, hold +5.1; the repair found four ends under its 7 ps hold margin, the worst at ``u_slice_1/axi_awready``, and changed nothing
     - +23.4
     - +6.9
     - SIGNOFF OPEN, 28 passed, open on the throughput goal alone

Slack is in ps. The top's RTL did not change; its synthesis reads the
parser's timing views, and gave 450 more cells. The parser's hold end
before its repair was ``rx0_conn[8]`` into the input stage.

The own checks all passed: flat timing (no misses in either mode; worst
crossing +27.1 ps setup and +1.5 ps hold, both at the slices' AXI ports),
SLVT share (parser 7.5%, slice 5.9%, top 14.4%), clock-path transition at
SS (57.1, 60.4 and 56.0 ps against 70), clock slew at the register pins
at TT (42.8, 44.7 and 35.6 ps against 60), floorplan (parser 59.7%, slice
58.3%, widest channel 4.43 um), quiet rails (0.24% and 0.21%), alarm to
stall (3 cycles), scan shift and the four-state reset simulations. Core IR
drop is parser 0.90%, slice 0.97% and top 1.34% ``VDD``, 1.29% ``VSS``.
Mutants caught: parser 28 of 30 and 19 of 20 control, slice 28 and 19,
top 29 and 20. ``make handoff`` on this run's layouts read every level back
clean in both modes at SS, TT and FF.

``bash .ci/run`` with an empty HOME in a clean clone of commit 95f1f67
passed all 27 steps in 21 min 30 s.

No ECO script or metal patch outside the layout flow serves this or an
earlier layout: the repair after detailed routing is a stage of the flow
(``POST_DETAIL_ROUTE_TCL``), run at every layout.

Not checked
-----------

* Two queue pushes of one connection in one cycle are excluded by the
  hand-over of the connection's state, and no test or assertion watches for
  them.
* Loads together with connections that change port are not run.
* The port order rounds do not bound how long C's newer beat waits behind
  the held slice.
