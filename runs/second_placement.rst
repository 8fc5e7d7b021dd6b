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
