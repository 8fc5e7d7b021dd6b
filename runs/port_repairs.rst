Repairs of six faults at the ports, and four checks made whole
==============================================================

Six faults were seen at the ports of release 1.1's RTL. Each got a
testbench case, written from the interface, that failed on that RTL (cases
D1 to D6 of the testbench plan), and each cause was mended where it occurs:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - mend
   * - D1
     - a rejected PDU of a third connection lost its reject word while a
       replaced command's PDU was open, because one slot bit stood for that
       PDU without its connection
     - a PDU is judged against its slot once, at its first offset beat. A
       load rejects the PDU open in its slot, and every rejected PDU gets
       one word with its own connection at its verdict
   * - D2
     - a PDU that found its slot idle was dropped without a word when its
       verdict came after the slot's load
     - as D1
   * - D3
     - a slot loaded twice while its first command's B responses were out
       reported that command's write errors on the third, through a
       one-bit generation
     - every outstanding burst carries a stale bit, set when its slot is
       loaded again
   * - D4
     - a PDU of another type with PLEN above 65,535 closed its connection
     - the skip count has 17 more bits in the row's skip form, so PLEN up
       to 2\ :sup:`32` - 1 is consumed
   * - D5
     - a beat held at one input port stopped the other port for every slice
     - a beat of the same connection is marked behind in its queue instead,
       and ``rx_ready`` no longer depends on the other port
   * - D6
     - ``awvalid`` and ``wvalid`` could be high, and bursts be raised, while
       ``rst_n`` was low
     - the top ANDs them with the ``rst_n`` pin, on a path timed by the
       one-period maximum delay from ``rst_n``

Four checks were weaker than required. The workload run now measures the
locked throughput goal at 4,096-byte PDUs (0.9018, listed as open, see the
record of that run). Flat timing now fails on negative setup at SS or hold
at FF in either mode, and was seen to fail on a spoiled extraction. The
partition and hand-off timing views are written on the routed extraction
instead of placement estimates. Every level's IR analysis takes each SRAM at
the specification's power (4, 2.5 and 3.5 mW by size) over copies of the
SRAM views without power, because sign-off adds ``macro_mw`` to the Liberty
power.

Runs
----

``make -j 3 signoff SIGNOFF_ARGS="--record -j 10"`` ran on a clean clone of
commit dcd51ef with an empty build folder and an empty home folder. The
layouts of every level took 11 minutes. The parser gave ``SIGNOFF PASS``
(27 passed) in 32 minutes and the slice ``SIGNOFF PASS`` (27 passed) in 14.
The top's sign-off then failed the electrical check:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 415 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: axi0_awvalid, axi0_wvalid, axi1_awvalid, axi1_wvalid, axi2_awvalid and 3 more

The port step had put each reset gate in the buffer column in place of the
port's buffer. It now places the gate on the slice side of the port's
buffer in the same row (commits 50416a9 and 1578577). The run was stopped
there, after 91 minutes, with the top's remaining checks unrun and the own
checks not started.

A second clone, of commit 1578577, was given the parser's and the slice's
results of the first (their inputs are the same, and make redid neither)
and laid out the top again. Its top sign-off passed the electrical check,
but the floorplan check failed on the own checks' run:

.. code-block:: text

   FAIL buffers: 1 ports: axi3_wdata[4], port_buffer_axi3_wdata_4_ and u_slice_3/axi_wdata[4] not beside each other

The floorplan's search through the reset gate had also run for constant AXI
ports, which a buffer drives from a tie net. It found a slice input on that
tie net and put those die pins on the east edge at its height, which moved
three ``axi3_wdata`` pins 1.1 um from their slice pins. Commit c733e1e runs
the search for the eight gated ports alone. That sign-off was stopped, and
the clone, pulled to c733e1e, laid out the top again (8 minutes at 4
threads) and ran the top's sign-off with ``--record``. Its slack check
failed on the ``rst_n`` path to the AXI valid pins, which the router's ECO
had read at +6.3 ps with its own extraction and left alone:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 479 s
           fail output_setup/func/SS: -0.00173 ns (at least 0), rst_n to axi3_wvalid; 3 of 1472 endpoints miss, by 0.003499 ns in all
           fail output_setup/shift/SS: -0.00173 ns (at least 0), rst_n to axi3_wvalid; 3 of 1472 endpoints miss, by 0.003499 ns in all

Every other check up to LVS passed (24), and the KLayout DRC deck was still
running when these records were written, so the top has no verdict of this
round and the slack miss is listed in ``signoff/pending``. The project's own
checks passed on that build folder: the top's clock slew (54.2 ps at SS),
SLVT share (8.0%), floorplan, quiet-rail IR (0.24% and 0.21%), scan shift,
four-state reset and flat timing (no miss, worst crossing +15.9 ps setup
and +3.3 ps hold), the selftests, and the partitions' and the bench's from
the first run.

The CI steps of ``make ci`` ran one by one on the same layouts: the routed
report, equivalence of the routed netlist, early sign-off, the macro and
supply checks on the placed layout and the floorplan check passed at every
level, and the placed-slack check passed at the partitions (0.00 ps). At the
top it read -146.8 ps against -35.7 ps:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: axi0_awvalid (output port clocked by clk)
   ...
                                   -146.81   slack (VIOLATED)

The path from the north ``rst_n`` pin to the east gates is a chain of about
24 inverters after the placement repair. The repairs after the clock tree
close it (+6.2 ps at the end of the router's flow, sign-off below), and the
placed figure is listed in ``signoff/pending``. A buffer tree for ``rst_n``
along the east edge, built before placement, is the next step.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this round
   * - setup at SS, parser / slice / top (ps)
     - +34.8 / +10.8 / +20.0
     - +22.5 / +11.6 / -1.73 (``rst_n`` path)
   * - hold at FF, parser / slice / top (ps)
     - +5.3 / +7.6 / +7.3
     - +10.5 / +3.6 / +3.2
   * - synthesized cells, parser / slice / top
     - 88,997 / 45,802 / 70,771
     - 90,408 / 44,582 / not read
   * - power at TT, parser / slice / top (mW)
     - 103.4 / 47.9 / 412.2
     - 94.5 / 45.3 / not read
   * - SRAM power in the power and IR analysis
     - Liberty's, about 3.9 mW each
     - 2.5 mW per 256x64, 4.0 per 256x128, 3.5 per 64x256
   * - core IR drop, parser / slice / top
     - 0.96% / 0.98% / 1.42%
     - 0.90% / 0.97% / 1.34% (VDD)
   * - workload write ratio
     - 1.0000 at 65,024-byte PDUs
     - 0.9018 at 4,096-byte PDUs (1.0000 at 65,024)
   * - mutants caught, parser / slice
     - 28 and 18 / 27 and 18
     - 28 and 19 / 27 and 17

Power fell with the SRAMs at their fixed figures, and with the workload's
activity, which now comes from the 4,096-byte traffic.

Hand-off
--------

``make handoff THREADS=2`` in the second clone wrote every level's views from
the final layouts, the Liberty views now on the routed extraction, and read
them back (33 minutes). The partitions read back clean in both modes at SS,
TT and FF. The top did not:

.. code-block:: text

   level      mode  corner findings unannotated  setup WNS    setup TNS   hold WNS     hold TNS constraints
   rxe_top    func  SS            0           0     13.630        0.000     24.626        0.000 differ
   rxe_top    func  FF            0           0    149.047        0.000      0.711        0.000 differ
     rxe_top FAIL 6 sessions with warnings, unannotated nets or other slack

The project's constraints on the same files give 6.0 ps of setup at SS and
113.1 ps at FF, and the same hold. The worst setup paths now start at the
asynchronous ``rst_n`` pin and end at the AXI valid pins under the
one-period maximum delay. The likely cause, not confirmed in this round, is
that the hand-off constraints write the output delays with the reference
register's clock arrival folded in, which that maximum delay, taken without
clock latency, reads differently. The hand-off constraints for this path
are open.

What failed or went unchecked
-----------------------------

- The top's sign-off of commit c733e1e misses setup by 1.73 ps on the
  ``rst_n`` path and had not ended its DRC. An ECO that upsizes that path,
  or a buffer tree for ``rst_n`` before placement, is the next step.
- The top's hand-off read-back fails on the setup of the ``rst_n`` paths
  (above).

- The throughput goal (0.9018 against 0.98) is open in ``signoff/pending``.
- ``hop_order``, a stress run outside the run list, fails at 8 of 40 seeds:
  a connection that changes port can lose its beat order between the
  parser's two output queues (record of that run). The RTL is not mended in
  this round, and the miss is listed in ``signoff/pending``.
- The clones lay outside the project's usual place, so sign-off's lock check
  had no shared lock to compare and stood as not applicable at every level.
  ``signoff lock`` in the working checkout gave ``LOCK PASS``.
- The surviving mutants: in the parser a clock gate's test enable stuck at
  1, a write-back leave term and a mark's reset; in the slice a spare
  register's reset, the context RAM's write enable stuck at 1, the stale bit
  read at the head of the burst queue, the stale mark of a burst pushed in
  the cycle of its slot's load, a recent-entry reset and a destination
  ready term. Testbench case M11, added after the sign-off runs, catches the
  two stale-bit mutants (each fails its ``tags`` run); the others have no
  test yet.
- The parser's and the slice's sign-off are those of the first run, on
  commit dcd51ef, whose RTL, constraints and partition flows equal those of
  commit c733e1e. CI was not run whole on this round.
