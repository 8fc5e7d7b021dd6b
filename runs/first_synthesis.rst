First synthesis
===============

Every level was synthesized at full size from its first complete RTL, with
the SS libraries of the three threshold flavours, registers kept, and the
partitions, SRAMs and sensor as black boxes at the top. Slack is by ideal
clocks and fan-out wire estimates, before any repair.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - first synthesis
     - registers
     - worst slack (ps)
     - later synthesis
   * - rxe_parser
     - 60,000
     - 57,536
     - 12,655
     - -574
     - 86,310 (timing rework, in progress)
   * - rxe_slice
     - 55,000
     - 38,756
     - 13,336
     - -223
     - 41,485
   * - rxe_top
     - 30,000
     - 96,109
     - 23,766
     - -256
     - 88,526
   * - total (4 slices)
     - 310,000
     - 308,669
     -
     -
     - 340,776

``SLICE_BYTES`` stays at 32, the top of its range. At 32 the slices come to
38,756 cells against the 55,000 planned, so a wider slice would be needed to
reach the plan, and 32 is the widest allowed. The total at 32 is close to
the planned 310,000, but its split is not: the top holds about three times
its estimate. Most of the top's cells are in the four gearboxes (about
14,500 each: 64 entries of side fields in registers beside the full 512-bit
SRAM rows, a 512-bit steering register, two head entries and a 760-bit
packing register) and in the steering pipeline, which carries both 512-bit
streams through two register stages to every gearbox. Neither function was
cut or padded to meet the estimate.

The parser's first count is far below the 105,000 at which it would have to
be split into one partition per port, so it stays one partition. The top's
size ceiling is 1.5 times the locked 60,000, or 90,000 cells, and the top
stands close to it.

The worst paths of the first synthesis were in the parser's port pipeline:
from the context cache entry select through the hit compare and a carry
chain into the header registers (1,258 ps of arrival against 685 ps
required). The parser's RTL is being restructured for these paths, and its
count rose to 86,310 with the added pipeline registers.
