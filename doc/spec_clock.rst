Clock Trees
===========

Each level builds its own tree from its ``clk`` pin. The tree is built
after placement, timing is then repaired against the built tree, and the
level's SDC is read again at that point so that the port budgets count from
the mean clock arrival of its registers. Clock wires are estimated on M5
until they are routed. The nets of the trunk and branches are routed on M5
and M6 (M7 at the top), and the leaf nets on the signal layers.

.. list-table:: Tree settings at every level
   :header-rows: 1

   * - setting
     - value
   * - buffers
     - BUFx12f, BUFx16f and BUFx24 in SLVT
   * - slew aim at register clock pins
     - 70 ps at SS
   * - longest wire between two cells of the tree
     - 60 um
   * - skew limit
     - 30 ps
   * - non-default rule
     - double spacing on the upper half of the tree's levels
   * - margins of the repairs from the tree on
     - 10 ps of setup at SS, 10 ps of hold at both corners

The buffers are the large SLVT ones, because the clock-path delay sets the
latency that every port budget carries. In the slice they gave 211 to
242 ps of tree latency, against 343 to 356 ps with the buffers that the
tree builder picks from all thresholds, on the same placement. The clock
buffers are about 1% of the cells, well inside the SLVT share.

The constraints limit every clock path to 70 ps (Clocking). The tree
builder aims its slew at register clock pins only, and with its own spacing
it left trunk and gated-branch nets of up to 250 um whose far pins read 85
to 100 ps at SS (parser ``clkbuf_1_1__f_clk/A`` 99.8 ps, slice
``clkbuf_leaf_0__015780_/A`` 85.1 ps, top ``clkbuf_7_0_0_clk/A`` 97.5 ps,
layouts of commit aa199df). No wire of the tree now runs longer than 60 um
between two of its cells. At 80 um a leaf net behind a gearbox clock gate
at the top still read 70.8 ps. The shorter spacing adds buffers and levels,
and the top's latency rises by about 30 ps.

Structure
---------

.. list-table::
   :header-rows: 1

   * - level
     - clock pin
     - sinks
     - tree buffers
     - levels
     - special branches
   * - ``rxe_slice``
     - east edge, mid-height
     - 15,076 registers, 4 SRAMs
     - 508
     - 10
     - one buffer for each SRAM
   * - ``rxe_parser``
     - east edge, above the bank block
     - 20,049 registers, 4 SRAMs
     - 705
     - 11
     - one buffer for each SRAM
   * - ``rxe_top``
     - east edge, mid-height
     - 20,621 sinks, the five partition clock pins among them
     - 986
     - 18
     - one buffer for each SRAM

Clock gates sit in the tree as the tree builder places them, and the
registers behind each gate are balanced against the rest of the tree. A
gate is reached well before its registers (145 ps in the slice at SS), so
its enable path has that much less time than a register path. Every gate
takes ``scan_en`` on its SE pin.

``scan_en`` is not a clock, but it reaches every scan flop. It is buffered
as a signal tree during placement. In the slice the tree has 825 buffers in
11 levels for 15,089 SE pins, with a largest fanout of 53 and a slowest SE
pin of 178 ps at SS.

SRAM clock pins
---------------

The tree builder would give the SRAMs a macro tree of their own, clocked
well ahead of the registers around them. Their clock pins are therefore
taken off the clock before the tree is built. Afterwards each SRAM gets a
buffer of its own next to its clock pin, driven from the net one level
above the register leaf nearest to the pin. An SRAM is then clocked with the
registers that feed it, with a sharp edge, and the leaf keeps its own load.

Partition clock pins
--------------------

The top's tree builder reaches each partition's clock pin early by an
insertion delay of its own reading of the view. On the first tree of the
current netlist it left the slices' registers 40 ps ahead of the mean of the
top's registers at SS on estimated wires and 60 ps ahead on global routes,
and the parser's 41 ps behind it. Buffers (BUFx4f) placed beside each
partition clock pin therefore delay the pin until the view's register
latency stands at its lead after the top's mean at SS. The view's latency is
its ``max_clock_tree_path`` at the fourth slew point (219.5 ps for the slice,
281.6 ps for the parser). A pin that is already late is left as it is. The
alignment runs after the tree and again on global routes, where the top's
mean moves from about 403 to 430 ps while the partition pins hardly move.

.. list-table::
   :header-rows: 1

   * - partition
     - lead after the top's mean
     - reason
   * - ``rxe_slice``
     - 15 ps
     - AXI inputs run from the top's pins straight into the slice and are
       timed from the late arrival of the top's mean register (about 30 ps
       over the mean) to the slice's early clock, so they lose about 50 ps
       against the slice's own timing. Their hold is the closer limit: at a
       lead of 25 ps the ``awready`` inputs missed hold by up to 3.6 ps on
       the routed top, while the AXI inputs had 45 ps of setup and the
       outputs 27 ps.
   * - ``rxe_parser``
     - 0
     - its streams into the strip are the longer paths, so it is not set
       later. It stood 29 ps late on global routes and is left so, and its
       ``rx`` ports, the die's own pins, carry that lateness in their
       budgets (about 22 ps on the routed top).

Port registers
--------------

Port registers stay on the balanced tree, because the port budgets count
from the mean clock arrival of the level's registers. The AXI pin registers
of a slice take plain load enables rather than clock gates, so that they are
balanced with the rest of the slice. An earlier layout put them on an early
branch at the slice's clock pin. It moved the inputs 150 ps closer to their
capture edge, put 341 port registers up to 155 ps off the mean, and cost
6,529 hold buffers on the scan links out of the branch.

Measured figures
----------------

The figures below are sign-off's, from the record sign-off run of commit
c8c3ab5 (runs, release 1.1 record), except the clock pin slew, which is
the project's clock slew check on the same layouts. Latencies are at the
register clock pins, midway between the early and late arrival, with 5% OCV
and extracted wires, each level timed alone from its own clock pin. SRAM
timing rests on typical-only models and is an estimate.

.. list-table:: Clock trees at sign-off
   :header-rows: 1

   * - figure
     - ``rxe_slice``
     - ``rxe_parser``
     - ``rxe_top``
   * - mean latency of the registers (SS)
     - 239.0 ps
     - 256.8 ps
     - 413.3 ps
   * - mean latency of the registers (TT, FF)
     - 183.1 ps, 153.3 ps
     - 200.6 ps, 171.2 ps
     - 325.5 ps, 279.3 ps
   * - clock skew
     - 31.6 ps
     - 24.4 ps
     - 60.8 ps
   * - registers on port paths, farthest from the mean (limit 35.7 ps)
     - 10.6 ps
     - 10.0 ps
     - 25.3 ps
   * - slowest pin of the tree at SS (limit 70 ps)
     - 63.6 ps
     - 55.2 ps
     - 60.3 ps
   * - slowest register clock pin at TT (limit 60 ps)
     - 43.9 ps
     - 40.5 ps
     - 40.4 ps
   * - clock power at TT, workload
     - 6.81 mW
     - 12.68 mW
     - 13.26 mW
   * - worst setup slack at SS
     - +10.8 ps
     - +34.8 ps
     - +20.0 ps
   * - worst hold slack at FF
     - +7.6 ps
     - +5.3 ps
     - +7.3 ps

Every pin of the trees is held to the clock-path limit at SS, TT and FF.
The slowest at TT are 52.9 ps (slice), 44.5 ps (parser) and 52.4 ps (top).

The top's tree on the routed layout of commit d19dcee spans 166 to 446 ps
at SS by the tree builder's count, and its registers lie 149.5 ps apart by
the timer. The mean of the top's registers was 473 ps at SS on global routes,
and the partitions' clock pins took two to four buffers each to stand their
lead after it. That latency is about twice the 240 ps estimated under
Clocking. Because every port budget counts from the mean, the latency itself
costs only the OCV on it, about 24 ps at each end of a path between levels.

.. list-table:: Routing of the partitions (commit d19dcee)
   :header-rows: 1

   * - figure
     - ``rxe_slice``
     - ``rxe_parser``
   * - global route, tracks over the adjusted capacity
     - 73, none short of real tracks
     - 36, none short of real tracks
   * - tightest global route area
     - 113% of what detailed routing can fill
     - 113%
   * - detailed route violations
     - 0
     - 0
   * - antenna violations
     - 0 (the kit has no antenna rules)
     - 0
   * - utilization after routing
     - 60.9%
     - 65.0%

Clock slew check
----------------

``scripts/check_clock_slew.sh LEVEL DEF SPEF`` reads a routed layout with
its extracted parasitics at SS, TT and FF in the func and shift modes. It
walks from the clock pin through buffers, inverters and clock gates to the
clock pins of registers, SRAMs, the sensor and the partitions, and reads the
slew at every pin on the way. Every pin is held to the SDC's clock-path
transition (70 ps) at every corner, and the register clock pins are also
held to 60 ps at TT. The check fails on a pin over its limit, on constraints
without a clock-path transition, on a missing input and on a report that
gives no result. ``make signoff`` runs it on every level's final layout, and
each report lists every pin with its slew (``build/LEVEL/clock_slew``).
