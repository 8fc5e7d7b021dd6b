First clock tree and route of the partitions
============================================

The slice and the parser were taken from their placement on the sized
floorplan through the clock tree, global and detailed routing to GDS, with
the project's hooks: SRAM clock pins off the tree and on a buffer each, the
slice's AXI pin registers on an early branch at its east clock pin, the SDC
read again with the tree built, and repair at 10 ps of setup and hold
margin. Slack is from the flow's own timing with per-corner parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - mean latency SS / FF (ps)
     - setup at SS (ps)
     - hold SS / FF (ps)
     - other
   * - rxe_slice
     - clock tree
     - 225.5 / 139.8
     - +4.0
     - +14.3 / +10.0
     - 470 tree buffers in 7 levels, skew 36.3 ps
   * - rxe_slice
     - global route
     - 232.1 / 145.1
     - +11.9
     - +17.7 / +10.0
     - 23 gcell edges over the adjusted capacity, none short of tracks
   * - rxe_slice
     - detailed route
     - 216.0 / 135.2
     - +22.2
     - +12.0 / +7.9
     - 0 violations after 9 passes, GDS written
   * - rxe_parser
     - clock tree
     - 268 to 293
     - +22.1
     -
     - 557 tree buffers in 8 levels, skew 25 ps
   * - rxe_parser
     - global route
     -
     - +19.2
     -
     - 3 gcell edges over the adjusted capacity
   * - rxe_parser
     - detailed route
     - 255.8 / 170.3
     - +23.8
     - +8.8 / +7.2
     - 0 violations, GDS written

The project's clock-slew check passed on both routed layouts: register and
SRAM clock pins reach at most 57.7 ps at SS and 46.8 ps at TT on the slice,
and 58.6 ps and 47.2 ps on the parser. It failed, as it should, with a limit
of 1 ps, with a clock-path limit of 50 ps (1,582 pins over), on a missing
parasitics file and on an unread report.

A sign-off run of the routed slice (slack, clocks, electrical and routing
only) passed routing and electrical. Slack failed only on the AXI ports
(-126 ps of setup from ``axi_wready`` and -14 ps of output hold at FF on
``axi_wvalid``), and clocks on the skew of the 341 AXI registers, 155 ps
from the mean at SS. Both follow from counting the AXI ports from the mean
arrival while their registers stand on the early branch. The constraints
now count them from the branch, and the registers need a
``[[timing.offset]]`` entry with its reason before the next sign-off run.

The gated AXI pin registers reach 164 to 181 ps at SS, and their output path
(clock-to-output, output inverter and port buffer) takes 177 ps, not the
120 ps that the budgets assumed. That leaves the east side no room for the
top's own delay to the slice's clock pin, so those registers must lose their
clock gates. Hold repair took 11,728 buffers in the slice and 16,958 in the
parser, 6,529 of the slice's on scan links out of the early AXI registers.

A trial tree of the top on these partitions' views reached 434 ps of mean
latency with 643 buffers in 12 levels, -271 ps of setup, and its global
route failed with 42,563 tracks of overflow. The top was not routed.

.. image:: pictures/rxe_slice_routed.png
   :width: 450
