First placement
===============

All three levels were floorplanned and placed at full size, with scan flops
swapped in after the floorplan and chains stitched by location after the
first global placement, and then globally routed as a trial (finding R9).
The figures are at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - trial route overflow
     - area over capacity
   * - rxe_slice
     - 213.786 x 108.27
     - 59.2%
     - -162.6
     - -984,198
     - 10
     - 0.0%
   * - rxe_parser
     - 65.07 x 478.44
     - 59.0%
     - -115.5
     - -499,314
     - 10
     - 1.1%, tightest 109% in the bank channel
   * - rxe_top
     - 369.684 x 480.6
     - (top regions)
     - -988.4
     - -3,675,079
     - 639
     - 2.8%, tightest 112% in the strip

Worst paths
-----------

The worst paths of each level, read from the placement reports:

.. list-table::
   :header-rows: 1

   * - level
     - path
     - slack (ps)
     - cause
   * - rxe_slice
     - ``scan_en`` to ``u_input.spare_word[110]``
     - -162.6
     - the scan enable kept a 416 ps input delay in the flow's func
       constraints, charged against 13,000 SE pins
   * - rxe_slice
     - ``sts_ready``, ``axi_wready`` into logic
     - -150 to -163
     - ready inputs without a pin register
   * - rxe_parser
     - ``u_port0.b_current`` to ``u_port0.b_header[16]``
     - -115.5
     - the port pipeline's cache select and header decode in one cycle
   * - rxe_top
     - ``rst_n`` to ``axi3_bready``
     - -482.8 to -1,355
     - the raw reset gated into every handshake output across the die
   * - rxe_top
     - slices' ``cmd_ready`` to the command pin stage
     - -457
     - the hold loop of the command distribution spans the die
   * - rxe_top
     - slices' status words to the status merge
     - -690
     - the status merge takes all four slices in one cycle

Fixes
-----

The raw reset was taken off the handshake outputs, which are registers
cleared by the synchronized reset. The fixed AXI fields are driven at the
top, which removed 56 unconstrained endpoints. The scan enable is now timed
from the edge in func, because it is static there. The parser's rx ports and
the slices' AXI ports take the top's own I/O budgets (409 ps and 339 ps
inside), since they are the die's pins. The slice's ready inputs get pin
registers, the command distribution and the status merge get a register
stage at each slice, and the parser's port pipeline is being restructured.
The placement after these fixes is not yet on record.

Trial global route
------------------

The parser's vertical wiring past its SRAM block, the concern of finding R9,
routed with a total overflow of 10 on M2 to M6 (usage 22% on M2, 43% on M3,
34% on M4, 40% on M5, 21% on M6), with the tightest spot in the channel
beside the banks. A single column of banks was tried on the same netlist:
1.3% of the area over capacity against 1.9%, but 22 ps worse slack and 175
um of the west edge covered where the input pins must go, so the 2 x 2
block was kept. The top routed with a total overflow of 639 on M2 to M7,
most of it on M6 and M2 in the strip beside the gearbox SRAMs. Without a
soft blockage east of the sensor ring, about 7,000 cells went there and
routed back through the 1 um beside the ring, with an overflow of 24,000 to
27,000.

.. image:: pictures/rxe_parser_congestion.png
   :width: 300

.. image:: pictures/rxe_top_overflow.png
   :width: 300

Floorplan check
---------------

The project's floorplan check passed on all three placed levels. Run on a
spoiled copy of each input, it failed every check as intended, for example
``utilization: 45.5% of 277.92 x 108.27 um, target 58% within 2 points``,
``orientation: u_context.u_command_ram.u_macro R90``, ``chains: chain 7
ends after 703 flops without reaching scan_out[7]`` and ``sensor: centre at
0.6270 W, 0.5000 H``.

Not run
-------

No clock tree, routing, hold, DRC or IR analysis was run on these
layouts. The top's timing rests on partition views written from the
placed partitions, so its partition paths are estimates.
