Placement after the timing rework and the resize
================================================

Every level was placed again at full size after the RTL fixes of the first
placement's paths, the new partition budgets and the resize of the slice,
the parser and the die for 58%. The figures come from CI's own run on a
clean checkout, at SS with ideal clocks, scan flops and clock gates in, 5%
OCV and 20 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - die (um)
     - utilization
     - WNS before (ps)
     - WNS after (ps)
   * - rxe_slice
     - 44,534
     - 221.508 x 108.27
     - 58.1%
     - -162.6
     - 0.0
   * - rxe_parser
     - 88,214
     - 65.07 x 488.43
     - 59.6%
     - -115.5
     - 0.0
   * - rxe_top
     - 69,223
     - 377.406 x 490.59
     - top regions
     - -988.4
     - -326.3

The floorplan check passed on all three: channels at most 4.43 um, the
sensor centred at 0.6001 W and 0.5000 H, and its 5 um ring free of cells and
of M1 to M4.

The parser's closure took two rounds. The first made every cache entry
frame the pass in parallel, added a stage that builds the CRC matrix,
registered the configuration outputs and the write-back choice, and
duplicated high-fanout selects (-116 to -47.5 ps, 65,844 to 86,000 cells).
The second registered the input streams at the pins (-47.5 ps to 0, 1,068
more flops). Placed slack moved by up to 45 ps between netlists that
differed only in the order of operands, so the parser's margin is small.

The top's worst placed path ran from ``scan_in[40]`` on the north edge to
the chain input of ``u_slice_3``, with the 320 ps func delay of the scan
pins and about 670 ps of buffered wire. The scan pins carry nothing in
func, and sign-off holds the scan enable low there, so the flow now times
them from the edge in func. The next paths are register to register inside
the top: the status merge's output valid to its output word (-153 ps), where
the word's candidate multiplexer spans the held words of all four slices,
and the command distribution's credit returns.

With the scan pins timed from the edge, CI's next placement of the top (on
commit 8ee5c13, with the added testbench cases) gave WNS -202.8 ps and TNS
-148,748 ps. Its worst paths were ``sts_ready`` from the north pin into the
status merge's output valid (-202.8 ps) and the parser's event outputs into
the configuration unit's counters (-188.5 ps). Both are open.

.. image:: pictures/rxe_top_placed.png
   :width: 400

Setup margin of the parser at placement
---------------------------------------

The parser of commit 3a57a0b placed at WNS -7.27 ps and TNS -14.89 ps (SS,
estimated wires). Its ends under 10 ps of slack fall in three kinds:

.. list-table::
   :header-rows: 1

   * - end register
     - start register
     - slack (ps)
     - kind
   * - ``u_port0.b_header``
     - ``u_port0.b_current_lane``
     - -7.3
     - fanout: 33 select loads, then 21 on the data bit, 152 ps of buffers
       and 121 ps of wire over 48 um
   * - ``u_port0.check_fail``
     - ``u_port0.b_header``
     - -1.1
     - logic depth: 19 gates, 540 ps
   * - ``u_port1.d1_mask``
     - ``u_port1.g_entry[3].count_held``
     - 0.9
     - logic depth: 16 gates, 492 ps
   * - ``u_port1.d1_data``
     - ``u_port1.b_current_lane``
     - 3.1
     - wire: 99 um of path between registers 64 um apart, 226 ps of
       buffers
   * - ``u_port1.g_entry[3].crc_held``
     - ``u_port1.d2_pick[0]``
     - 7.8
     - logic depth: 12 gates, 509 ps
   * - ``u_port0.g_entry[2].data_digest_held``
     - bank 3 read data
     - 8.2
     - wire: 135 um from the bank block

The cells of the F stage are spread over each port's half of the die. The
beat buffers of port 0 stand in a column at x = 4 to 22 um and y = 327 to
483 um, beside the input pins, and the header shifter's 5,900 cells cover
y = 274 to 482 um (standard deviation 27 um). The framing loop's cone into
``b_start_lane`` covers y = 278 to 477 um in port 0 (deviation 45 um) and
y = 14 to 209 um in port 1 (deviation 65 um), between the entry state next
to the bank block and the beat registers near the pins. Its paths run 70 to
211 um between registers 4 to 20 um apart.

Two more placements of the same netlist with the placer's seed at 2 and 3
ended at -8.26 ps (``u_port0.b_available_entry[3]`` to
``u_input0.read_pointer``, the framing loop back to the input queue, 211 um
of path for 20 um) and -7.82 ps (``u_port0.check_fail``). The registers of
the framing loop and the shifters moved by up to 68 ps between the three,
while the worst stayed within 1 ps of -8 ps. The timing-driven placer sizes
and buffers until its worst slack is near zero (-4 ps in its last pass on
the first seed), and the parser, unlike the slice and the top, had no setup
repair before the tree. Whichever spread group the placer left last thus
set the WNS, and legalization took the rest. The parser now runs the same
setup repair with the 10 ps margin after the placement's design repair.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed WNS, seeds 1, 2, 3 (ps)
     - -7.27, -8.26, -7.82
     - 25.05, 28.68, 26.69
   * - placed TNS, seeds 1, 2, 3 (ps)
     - -14.89, -8.26, -7.82
     - 0, 0, 0
   * - placed cells, seed 1
     - 102,294
     - 102,016
   * - placed cell area, seed 1 (um2)
     - 18,946 (62%)
     - 18,972 (62%)
   * - routed setup WNS (ps)
     - 19.50
     - 13.52
   * - routed hold WNS (ps)
     - 4.17
     - -0.99
   * - routed standard cells
     - 122,011
     - 129,004
   * - routed utilization
     - 67.6%
     - 69.7%

After the repair the worst placed ends are the CRC updates into the
entries' ``crc_held`` (25 to 29 ps), which are bound by logic depth. The
routed worst setup paths are port paths in both runs (``rst_n`` before,
``crd_return[1]`` after), and register to register the routed slack is
23.2 ps before and 21.5 ps after. The repair at placement sized many cells
that met, and the tree's hold repair then found 15,189 ends short against
11,278 and added 20,535 buffers against 16,249. The routed hold miss of the
flow's report is the input ``rx0_conn[2]`` into ``u_input0.pin_conn[2]`` at
the fast corner, which was at +10 ps after global routing.

Sign-off's slack check on the routed parser passed, with setup at 20.4 ps
(SS, ``crd_return[1]``) against 21.0 ps before, and hold at 2.2 ps (FF, the
same ``rx0_conn[2]`` path) against 5.8 ps before. The flow's own report reads
the parasitics once for both corners, which explains its miss. The smaller
hold margin at the input pins is still open, since the top's flat timing can
read a block's hold some picoseconds worse. No netlist with another operand
order was placed, the seed standing in for it, and no region for the framing
loop was tried once the repair held the margin.
