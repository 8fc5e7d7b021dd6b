Top grid and the parser's rx budget
===================================

The first whole sign-off run of the top (commit d19dcee) failed the static
drop check at 2.92% on ``VDD`` and 4.07% on ``VSS`` against the top's 1.5%
share, held 277 ``rx`` inputs into the parser 4.4 ps short of hold at FF,
and left two pins of one repair net 1% over the 320 ps slew limit. This
record covers the rebuild of every level on a new machine from the committed
sources (commits ca393ff to 614c159) and the changes that closed those items.

Partitions
----------

The flat-timing rebudget (specification, partition port budgets) went into
the partitions' constraints first: the slices' AXI inputs take 309 ps inside
and a -25 ps minimum input delay, and the parser's ``rx`` inputs a minimum
of -15 ps. The slice rebuilt to the same netlist and layout before and after
the parser's later change (its constraints come out the same), and its whole
sign-off run gave ``SIGNOFF PASS`` at +17.4 ps setup and +0.4 ps hold.

The top rebuilt on those views then showed why the parser's ``rx`` ports
were still short. Its tree leaves the parser's clock pin late, and the
alignment at the partition clock pins only delays a pin, so the parser's
registers stand about 22 ps after the mean of the top's registers:

::

  Startpoint: u_parser (rising edge-triggered flip-flop clocked by clk)
  Endpoint: rx0_ready (output port clocked by clk)
                                 -16.11   slack (VIOLATED)
  Startpoint: rx1_conn[1] (input port clocked by clk)
  Endpoint: u_parser (rising edge-triggered flip-flop clocked by clk)
                         126.74  242.88   library hold time
                                 -5.51   slack (VIOLATED)

The parser's ``rx`` outputs now take 384 ps inside (310 ps output delay) and
its ``rx`` inputs a -30 ps minimum input delay (commit 9d69f17). Its whole
sign-off run on that layout gave ``SIGNOFF PASS`` at +21.0 ps setup and
+5.8 ps hold, and the top's flow timing came to 0 ps setup and +8.4 ps hold
(sign-off's timing on that top: +24.0 ps and +8.7 ps).

Top grid
--------

The drop at the top is in the thin M8 and M9 mesh between the bumps and,
once that was denser, at a few row ends. Each grid below was routed and
checked by sign-off's drop check in a partial run (``--only ir``) in a work
folder of its own, with the flow's final timing beside it. Those folders
held no sign-off report of the partitions, so the partitions counted with no
power there (113 mW in all, against 399 mW in the whole run): the partial
figures rank the grids for the top's own cells and are not the top's drop.

.. list-table::
   :header-rows: 1

   * - M5 offset, M7, M8, M9 pitch (um)
     - ``VDD``
     - ``VSS``
     - flow WNS, hold
     - worst point
   * - 0.3, 10.8, 21.6, 21.6, whole run of commit d19dcee
     - 2.92%
     - 4.07%
     - -16.1, -5.5 ps
     - M6 pins of ``u_slice_3``, strip
   * - 0.3, 5.4, 7.2, 7.2, partial
     - 1.73%
     - 1.63%
     - -39.8, -21.9 ps
     - row ends at x 114.6 um
   * - 0.3, 10.8, 21.6, 7.2, partial
     - 2.19%
     - 1.97%
     - -15.8, -5.6 ps
     - row ends at x 114.6 um
   * - 0.3, 10.8, 10.8, 7.2, partial
     - 1.99%
     - 1.79%
     - -13.0, -0.2 ps
     - row ends at x 114.6 um
   * - 4.82, 10.8, 10.8, 7.2, partial
     - 1.07%
     - 1.01%
     - 0, +6.3 ps
     - spread over the strip
   * - 4.82, 10.8, 10.8, 7.2, whole run (kept)
     - 1.36%
     - 2.21%
     - 0, +6.3 ps
     - ``VSS`` at the M6 pins of ``u_slice_2``

The first row's drop is that of commit d19dcee, fed at one strap a pad, and
its timing that of a rebuild of its grid with the current partitions; the
other rows feed every M9 strap of the net under a pad. The rows before the
last two carry the parser before its ``rx`` rebudget. With M7 at 5.4 um and
M8 at 7.2 um, global route still read +7.4 ps setup and +6.5 ps hold, but
the extracted top came to -39.8 ps and -21.9 ps, 47 ps and 28 ps worse. The
cause was not traced net by net; the M7 wires under the denser straps are
the likely one. That grid was not kept.

With the upper mesh dense, the worst nodes were a dozen cells at the east
ends of the rows beside the gearbox SRAMs, under the SRAMs' clock buffers:

::

  clk_sram_6_buffer M1 114.1020 426.3300 12.13 mV
  clk_sram_2_buffer M1 113.9940 175.5000 11.40 mV

The rows end at x 114.64 um and the nearest ``VDD`` M5 strap stood at
114.78 um, 0.14 um past them, so the last 5.3 um of each row hung on the
0.018 um M1 and M2 rails. Moving the top's M5 straps to a 4.82 um offset
puts a pair inside those row ends, and the top's own drop fell to 1.07% and
1.01%. The repairs now also aim 10% below the slew limit (``SLEW_MARGIN``).

With the partitions' own power counted, the whole run on this layout
(commit 614c159) meets the share on ``VDD`` (1.36%) and misses it on
``VSS`` (2.21%, 15.5 mV, at ``u_slice_2``). Both nets reach each slice
through 20 M6 pin straps and about 400 via arrays from M7 each (411 on
``VDD``, 388 on ``VSS`` over ``u_slice_2``), and the 106 ``VSS`` pads
outnumber the 98 ``VDD`` pads, so the cause of the difference is not yet
found. It stays open.

The ``VSS`` drop at the slices
------------------------------

The current report of that run shows where sign-off draws each partition's
current: at one node on each of its M6 pin straps, at the strap's middle
(x 261.954 um for every slice), 20 nodes a slice. On ``VDD`` the nearest M7
strap stood 0.326 um from that line; on ``VSS`` it stood 1.414 um away, and
about 2.4 mA of each strap's 3.3 mA crossed that stretch of 0.288 um M6::

  VSS  M6,261.9540,172.1130,M6,263.3680,172.1130,2.416e-03
  VDD  M6,261.9540,172.4970,M6,262.2800,172.4970,1.483e-03

That is about 4.5 mV in the thin pin alone. The bumps added the rest: a
``VDD`` pad column stood over the slices' middle line (x 264.28 um) and the
nearest ``VSS`` columns 16 and 20 um to either side, so the slices' ``VSS``
current ran sideways through M8 first. The slices' nodes read 14.4 to
15.5 mV on ``VSS`` and 7.4 to 9.5 mV on ``VDD``, while the top's own cells
read at most 7.1 and 7.8 mV.

Two changes followed, each checked by sign-off's drop check in a partial
run (``--only ir``) in the main build folder, where the partitions' reports
are present (399 mW counted, as in the whole run):

.. list-table::
   :header-rows: 1

   * - change
     - ``VDD``
     - ``VSS``
     - worst point
   * - none (whole run of commit 614c159)
     - 1.36%
     - 2.21%
     - ``u_slice_2``
   * - bump columns shared by both nets, the edge pads of ``VSS`` left out
     - 1.36%
     - 2.11%
     - ``u_slice_3``, which lost its south ``VSS`` pads
   * - and the M7 pair astride x 261.954 um, 0.128 um apart; a pad too
       close to one of the other net moves along its strap
     - 1.38%
     - 1.33%
     - ``VDD`` 9.65 mV, ``VSS`` 9.34 mV

The M7 pairs now stand 0.128 um apart, each net 0.336 um from the slices'
middle line, and both nets' pads share the columns and alternate along them
(98 ``VDD`` pads, 108 ``VSS``). The new layout's flow timing after detailed
routing was -14.0 ps at one end (``u_parser/pd1_valid`` to
``u_steer1.out_data[13]``, through eight hold buffers), and sign-off's
partial timing run (``--only slack``) read -8.7 ps there, the only end of
46,577 that missed. The top's ECO stage after detailed routing (the tools'
notes) resized 6 cells and routed 12 nets again, and the flow's final
timing came to +5.6 ps setup and +9.7 ps hold.

The whole run from a clean checkout of commit 3a57a0b (whole run record)
rebuilt the same layout and gave the top 1.38% on ``VDD`` and 1.33% on
``VSS``, +8.0 ps setup and +9.4 ps hold; only the port-buffer ``tool:`` item
stayed open. The project's clock-slew check read 60.06 ps at three clock
pins of ``g_gearbox[0]`` registers at TT, over its 60 ps limit, where the
top of commit 614c159 read 44.2 ps. Sign-off's own extraction reads 58.28
ps there. The three pins hang on one leaf buffer behind a gearbox clock
gate that drives 64 pins over 123 um of wire (whole run record).

.. list-table:: Top, whole sign-off runs
   :header-rows: 1

   * - check
     - commit d19dcee
     - commit 614c159
     - commit 3a57a0b, clean checkout
   * - setup, SS
     - met
     - met
     - +8.0 ps
   * - hold, FF
     - -4.4 ps (277 ``rx`` inputs)
     - met
     - +9.4 ps
   * - slew, SS
     - 324 ps on one net (limit 320)
     - within the limit
     - within the limit
   * - static drop ``VDD``, ``VSS``
     - 2.92%, 4.07%
     - 1.36%, 2.21%
     - 1.38%, 1.33%
   * - port buffers
     - 2,440 ports without a buffer (the partitions' pins)
     - the same, listed as a fault of the command
     - the same

Figures that touch the SRAMs rest on typical-only views and are estimates.
