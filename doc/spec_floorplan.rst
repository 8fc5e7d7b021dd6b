Floorplan
=========

The die is a rectangle 1.3 times as tall as it is wide. From west to east it
holds the parser partition over the full height, the top strip with the
steering pipelines and the gearboxes, and the four slice partitions stacked
north to south. The sensor band lies between ``u_slice_1`` and
``u_slice_2``, with the sensor at 60% of the die width and half its height. The clock enters on the east edge at mid-height.

The floorplan is written as scripts that find every macro, partition and
port by query: ``flow/<level>/pins.tcl`` and ``macros.tcl`` for the
partitions, and ``flow/rxe_top/floorplan.tcl`` for the top, which places the
partitions, the SRAMs, the sensor and its keep-out, and then the top's pins
beside the partition pins that they feed.

Sizes
-----

The partitions are sized from their synthesized netlists for 58% utilization
at placement, counting cells, tap cells and macros over the partition's area.
The placed area is the synthesized cell area, plus the larger scan flops
(SDFHx1 is 0.3645 um² against 0.2916 um² for DFFHQNx1), plus the taps, port
buffers and repairs of placement. Macros count at their LEF sizes: 702.24 um²
for a 256x64, 1,404.48 um² for a 256x128 and 1,556.10 um² for a 64x256.

.. list-table:: Sizing round (synthesis, then placement at a trial size)
   :header-rows: 1

   * - level
     - cells
     - registers
     - synthesized cell area (um²)
     - macros (um²)
     - placed area (um²)
     - area at 58% (um²)
     - size (um)
   * - ``rxe_slice``
     - 44,534
     - about 14,000
     -
     - 4,915.7
     - 13,909 (60.1% of the previous 213.786 x 108.27)
     - 23,982
     - 221.508 x 108.27
   * - ``rxe_parser``
     - 86,033
     - 16,779
     - 12,916
     - 2,809.0
     - 18,056
     - 31,131
     - 66.15 x 488.43
   * - ``rxe_top``
     - 69,399
     - about 18,500
     -
     - 12,880.8
     - about 13,000 in the strip
     -
     - 377.406 x 490.59

Widths are a whole number of 0.054 um sites and heights a whole number of
0.27 um rows, each with 1.08 um between the die edge and the core. The sizes
follow from the outline and the strip:

- The die width is 3.024 (west edge and port buffer column) + 66.15
  (parser) + 2 x 2.16 (channels beside the strip) + 77.706 (strip) + 221.508
  (slice) + 4.698 (east margin with its port buffer column), 377.406 um, and
  the height is 1.3 times that, 490.59 um.
- The die height holds four slices, the band, two channels between slices
  and a margin of about 9.2 um at the north and south edges, where the
  command and status logic sits over the strip: 4 x 108.27 + 30.24 + 2 x 4.32 + 2 x 9.18 =
  490.59 um.
- The parser spans the die height less 1.08 um at each end, 488.43 um. Its
  width of 65.07 um placed it at 59.8% until the load marks took it to 60.2%,
  so it was widened by 20 sites to 66.15 um, where it places at 59.3%.
- The strip holds the eight 64x256 (12,449 um²) and the top's cells at about
  62% density over the die height less the margins, which the 81 um width
  still covers after the gearboxes shrank.
- The slice width is its area at 58% over its height, 23,982 / 108.27 =
  221.5 um.

The top has more than twice the 30,000 cells of the first estimate, most of
them in the gearboxes, so the strip is 81 um wide rather than 55 um. The
parser has grown from 62,000 to 86,000 cells, and the slice from 41,000 to
44,500, while their pipelines were deepened for timing. The sizes are redone in this way
whenever a level's placed utilization leaves 58% by more than 2 points. Since
this round the command fences and later timing work took the synthesized
counts to 88,226 (parser), 45,802 (slice) and 70,834 (top); the placed
utilization stayed within 2 points of 58% (parser 59.8%, slice 59.2% in the
release run), so the sizes were kept. The load marks then took the parser to
89,001 cells and 60.2%, and its 1.08 um of extra width came from the strip,
which keeps the die and the slices' positions. The
port buffer column west of the parser took its 1.728 um from the strip,
which keeps the die and the slices' positions, and so the power straps and
bumps laid out against them.

Regions
-------

.. list-table:: Regions of the top (origin at the die's south-west corner)
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - die
     - 0 to 377.406
     - 0 to 490.59
     -
   * - west column
     - 0 to 3.024
     - full height
     - the port buffers of the offload-engine ports, each in the row of its
       port pin and of the parser pin that it feeds
   * - ``u_parser``
     - 3.024 to 68.094
     - 1.152 to 489.582
     -
   * - top strip
     - 70.254 to 149.04
     - full height
     - steering stages and gearbox logic in its west part, each gearbox's
       two 64x256 stacked against its east side beside their slice, command
       distribution at the north end
   * - ``u_slice_0``
     - 151.2 to 372.708
     - 373.056 to 481.326
     -
   * - ``u_slice_1``
     - 151.2 to 372.708
     - 260.544 to 368.814
     -
   * - sensor band
     - 151.2 to 372.708
     - 230.19 to 260.544
     - sensor (214.464 to 238.464, 236.295 to 254.295) and its 5 um ring,
       and west of the ring the alarm and trim registers, status merge and
       configuration unit; a soft placement blockage east of the ring
   * - ``u_slice_2``
     - 151.2 to 372.708
     - 121.92 to 230.19
     -
   * - ``u_slice_3``
     - 151.2 to 372.708
     - 9.216 to 117.486
     -
   * - east margin
     - 372.708 to 377.406
     - full height
     - clock entry, east clock branch to the slices' clock pins, AXI reset
       gates, and the port buffers of the AXI ports in a column

The floorplan script computes these from the die and the partitions' sizes,
so they move with each size round; the figures are those of the release
run's layouts, read from the routed top's DEF.

The channels are the gaps between facing partitions with no macro between
them, the 4.242 um gap between ``u_slice_0`` and ``u_slice_1`` and the
4.434 um gap between ``u_slice_2`` and ``u_slice_3``, within the 10 um
limit. The 2.16 um gaps beside the strip carry the top's wires to the partitions' pins. The parser's
input registers are the pin registers of the offload-engine ports, because
no top wire crosses the parser but on M7 (vertical), so no top stage could
stand east of it.

Slice
-----

The slice's four SRAMs are 84 um walls in its west 41%, with the data path
crossing them on M5 and M6. They are centered in height, leaving about
12 um of rows above and below for the wiring that runs east from the west
pins on M2 to M4.

.. list-table:: Slice macros (x from the slice's west edge)
   :header-rows: 1

   * - SRAM
     - x (um)
     - y (um)
     - orientation
     - reason
   * - command state (``u_command_ram``, 256x128)
     - 6.48
     - 12.96
     - R0, pins west
     - written from the command port, whose registers stand at the west pins
   * - slot words (``u_word_ram``, 256x64)
     - 24.28
     - 32.4
     - MY, pins east
     - back to back with the command state; the half-height wall leaves
       rows above and below it for the context stage
   * - park, high half (``u_park_high_ram``, 256x128)
     - 47.48
     - 12.96
     - MY, pins east
     - faces a 6.48 um channel of its own
   * - park, low half (``u_park_low_ram``, 256x128)
     - 70.68
     - 12.96
     - MY, pins east
     - faces the main logic

The walls' pin channels are 6.48 um wide, so that the hold buffers of the
SRAM inputs (about five for each of 138 inputs) stand next to the pins. The
west strip of 6.48 um holds the input port registers.

.. list-table:: Slice pins
   :header-rows: 1

   * - edge
     - layer
     - pins, north to south
   * - west
     - M4
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data`` (north 29%), ``in_valid``,
       ``in_ready``, ``in_kind``, ``in_bytes``, ``in_slot``, ``in_conn``,
       ``in_verdict``, ``in_data`` (next 52%), ``sts_valid``, ``sts_ready``,
       ``sts_data`` (south 15%)
   * - west
     - M6
     - ``stall``, ``rst_n``, ``scan_en`` at mid-height, ``scan_in[i]`` and
       ``scan_out[i]`` beside chain *i*'s band (chain 0 south)
   * - east
     - M4
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``, ``axi_awlen``,
       ``axi_awsize``, ``axi_awburst``, ``axi_wvalid``, ``axi_wready``,
       ``axi_wlast``, ``axi_wstrb``, ``axi_wdata``, ``axi_bvalid``,
       ``axi_bready``, ``axi_bresp``, over the full height
   * - east
     - M6
     - ``clk`` at mid-height

Buses run from bit 0 at the north end of their span. All four slices are
placed R0, so a pin has the same height in every slice.

Parser
------

The four connection banks form one block at mid-height, two columns of two
with their pins facing a shared 29.5 um channel that holds the bank
interface logic. Banks 0 and 1 are the west column (MY, flush with the
core's west edge), banks 2 and 3 the east column (R0, flush with the east
edge), at y 196.56 to 238.56 and 239.76 to 281.76. Port 0's pipeline fills
the north half and port 1's the south half.

A single column of the four banks at the west edge was tried against this
block at the first placement, on the same netlist (64,927 cells, 55 um
wide). It gave 1.3% of the die over capacity in the trial global route
against 1.9%, but 22 ps worse slack, and it covers 175 um of the west edge
where the input pins of both ports must stand. The block keeps the edges
beside it (88 um) free of pins instead.

.. list-table:: Parser pins
   :header-rows: 1

   * - edge
     - layer
     - pins, north to south
   * - west
     - M4
     - ``rx0_valid``, ``rx0_ready``, ``rx0_cfg``, ``rx0_bytes``,
       ``rx0_conn``, ``rx0_data`` from the north end down to 44 um above
       mid-height; ``rx1_`` alike from 44 um below mid-height to the south
       end
   * - east
     - M4
     - ``pd0_valid``, ``pd0_kind``, ``pd0_slice``, ``pd0_slot``,
       ``pd0_conn``, ``pd0_verdict``, ``pd0_bytes``, ``pd0_data`` in the
       north half; ``pd1_`` alike in the south half; ``cfg_valid``,
       ``cfg_ready``, ``cfg_write``, ``cfg_tag``, ``cfg_addr``,
       ``cfg_wdata`` just north of the bank block; ``crd_return``,
       ``cfg_event0``, ``cfg_event1`` just south of it
   * - east
     - M6
     - ``stall``, ``rst_n``, ``clk``, ``scan_en`` just north of the bank
       block; ``scan_in[i]`` and ``scan_out[i]`` beside chain *i*'s band

Top
---

The parser is placed R0 at the west edge. The slices are placed
R0 against the east margin, and each gearbox's two 64x256 are stacked R0
(pins west, towards the gearbox logic) with 1.08 um between them, centered
on their slice's height and 2.16 um from its west edge. Gearbox *N* is
found by the index in its instance name. No macro at any level is rotated
by 90 degrees, because the SRAM pins are on horizontal M4.

The sensor is placed R0 with its lower-left corner at (214.464, 236.295),
so its center is at (226.464, 245.295), 60.0% of the width and 50.0% of the
height. The x position is a multiple of 48 nm, which puts its M5 pins on
the M5 tracks. Its ring reaches 5 um beyond it on every side (x 209.464 to
243.464, y 231.295 to 259.295). The ring has a hard placement blockage, routing
blockages on M1 to M4, and a 5 um instance halo, so no row, tap, rail or
cell lies in it. The sensor's signal pins are on its west edge and are
reached on M5 and M6 across the ring.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``rx0_`` and ``rx1_``, each at the height of the parser pin of the
       same name
   * - east
     - M4
     - ``axiN_``, each at the height of slice *N*'s pin of the same name
   * - east
     - M6
     - ``clk`` at mid-height
   * - north
     - M5
     - over the strip, west to east: ``scan_in``, ``rst_n``, ``cmd_valid``,
       ``cmd_ready``, ``cmd_data``, ``sts_valid``, ``sts_ready``,
       ``sts_data``, ``scan_en``, ``scan_out``

Every offload-engine and AXI port that a partition pin drives or reads (2,440
ports, the other 56 are tied) has a buffer of its own at the top, because
chip integration receives the top and counts a partition's pin as logic.
The floorplan script leaves a column of rows between the die edge and the
parser that holds the two end caps and one ``BUFx4f`` (1.728 um more west
margin), and the 4.32 um margin east of the slices holds a 2.16 um column.
Before global placement each buffer is placed in its column in the row of
its port pin and partition pin, which stand at one height, and it is kept
out of the later port buffering and repair. The ``awvalid`` and ``wvalid``
pins of the AXI ports also have their reset gate in the column, on the
slice side of the buffer, so the gate stands beside its slice pin and only
the ``rst_n`` tree crosses the die to it. The pins are at least 0.288 um
apart, so each row holds one buffer at most. An earlier placement that let
the flow buffer these ports put 1,281 port buffers and 3,500 repair buffers
into the east margin and overflowed it (2,530 of 4,246 overflowed tracks
there), which the fixed places avoid.

The ``rst_n`` tree is placed with the port buffers, before global placement.
Its path from the north pin to the gates of slice 3 is about 700 um long and
has 359 ps at SS (one period less the AXI output budget). Left to the
repairs, the net became a chain of about twenty inverters and one unbuffered
wire of 225 um across the slices. The tree has eight ``BUFx12f`` stages at
fixed sites, taken from the partitions' places, with its nets routed on M6
and M7:

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - drives
   * - ``reset_tree_pin``
     - beside the ``rst_n`` pin
     - the strip node
   * - ``reset_tree_strip``
     - strip, at the channel between slices 0 and 1
     - both branches
   * - ``reset_tree_top_west``, ``reset_tree_top_east``
     - the two ends of that channel, which has no rows
     - the gates of slices 0 and 1
   * - ``reset_tree_middle_west``, ``reset_tree_middle_sensor``, ``reset_tree_middle_east``
     - strip, east of the sensor and east margin, in the middle channel
     - the gates of slice 2
   * - ``reset_tree_bottom_east``
     - east margin, in the channel between slices 2 and 3
     - the gates of slice 3

A ninth buffer beside the pin drives the reset synchronizer, so that its
wire loads no stage of the tree. The tree's cells and nets are kept out of the
later repairs.

The margins north of ``u_slice_0`` and south of ``u_slice_3`` have no rows
east of the strip. The placer had put slice 0's command stage into the
margin over the slice, and its outputs turned back west into the corner and
down the 2.16 um channel between the gearbox SRAMs and the slice to the
slice's command pins. That corner overflowed at global route in most
layouts (216 of about 300 overflowed gcells there, GRT-0116 in two of four
trial layouts of the clock-path limit change). Without rows the margins
keep their tracks for wires, and the command stages stay in the strip.

The band east of the ring has a soft placement blockage, and the top's cells
are placed at 70% density, against 62% in the partitions, so that the strip
and the band west of the sensor hold the top logic. Without the blockage the
placer put about 7,000 gearbox, status and configuration cells into the
band east of the sensor, at either density. Their wires back west had only
the 1 um beside the ring, on M2 to M6, and overflowed there (about 16,000 of
24,000 to 27,000 overflowed tracks). The blockage is soft, so that the clock
entry's buffers and legalization can still use it.

Routing layers
--------------

The partitions route signals on M2 to M6 and have their supply pins on M6.
The top routes on M2 to M7. Over the partitions only M7 (vertical) is
available to it, because the partitions' abstracts obstruct M1 to M6. M8 and
M9 carry power only. The clock routes on M5 and above at every level, and
its wires are estimated with the M5 resistance and capacitance.

Power grid
----------

.. list-table:: Power grid (each strap is a ``VDD``/``VSS`` pair)
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - where
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - cell rails, every level
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - partitions, and the top's own regions
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - partitions (their supply pins), and the top's own regions
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - top, over the whole die
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 10.8
     - top
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 7.2
     - top, fed from the bumps

The M5 straps cross the SRAMs and pick up their M4 rails. At the top, the
M7 straps pick up the partitions' M6 pins. The top's M5 straps start 4.82 um
into each 5.4 um pitch, so that a pair stands inside the ends of the rows
west of the gearbox SRAMs (x 114.64 um). With the partitions' offset a strap
fell 0.14 um past those row ends, and 5 um of the thin M1 and M2 rails fed
the SRAMs' clock buffers from the last strap before them. The cut pitch is 78 nm between M6
and M7 and 114 nm between M8 and M9, wider than the technology LEF's own,
because the rule deck wants more spacing between those vias.

The M7 pairs stand 0.128 um apart, with the pair's middle on the line
x 261.954 um, which is the middle of every slice's M6 pin straps. The drop
analysis draws each partition's current from the middle of each of its pin
straps, so each net has a strap 0.336 um from that line.

The bumps for ``VDD`` and ``VSS`` are 16 um square pads on the M9 straps of
their net, 43.2 um apart across the die (every sixth M9 strap of the net)
and 43.2 um apart along each strap (every fourth M8 strap). Both nets take
the first column of their net, counted from the west, so that each column
of pads holds both nets and the pads over the slices' middle line are of
both nets; ``VDD`` takes the second row and ``VSS`` the first, so the two
alternate along each column, and every pad sits over a via stack to M8.

A pad must keep 1.08 um from the die edge, lie over its strap along its
whole length and stay clear of the sensor's ring, which also holds the quiet
grid. A pad that breaks one of these rules is moved by up to half its size
(across the strap only at the die edge), and is left out if that is not
enough. A pad that then comes within 2 um of a pad of the other net in its
column is met by that pad moving away along its own strap, by what is
missing and within half its size; where that is not enough, the pad that
had moved more is left out. The current floorplan has 98 ``VDD`` pads and
108 ``VSS`` pads. One ``VDD`` pad falls on the gap in its strap over the
sensor. The ``VSS`` pads of the north and south rows stand 7.2 to 8 um
inward, where their straps end, and the ``VDD`` pads next to them move 0.4
to 6.8 um along their straps to keep the 2 um; the pads beside the ring
move up to 10.8 um.

Sign-off feeds each pad at nine points, 2 um apart, along every M9 strap of
its net that lies wholly under it (2,547 points on ``VDD`` and 2,808 on
``VSS``), so that the current enters the thin M9 straps along the pad's whole
length, as it does through the pad's vias. The points are generated from the
top's layout, so they follow the straps when the floorplan moves.

Sign-off's drop check on the routed top, with the partitions' own power,
gives 1.42% on ``VDD`` and 1.36% on ``VSS`` against the top's 1.5% share
(record sign-off run of commit c8c3ab5; 1.41% and 1.36% in release 1.0, 1.38% and 1.33% in the whole run of
commit 3a57a0b, at ``u_slice_0`` and ``u_slice_2``). It was
2.92% and 4.07% on the grid with M8 and M9 at 21.6 um and one fed strap a
pad, and 1.36% and 2.21% before the M7 pairs stood astride the slices' tap
line and the bump columns held both nets. M8 at 7.2 um or M7 at 5.4 um lowered the
top's own drop a little more, but cost 20 to 40 ps on the top's M7 wires
(runs, top grid record). Paths and power that touch the SRAMs rest on
typical-only views, so these figures are estimates.

The sensor's quiet pair ``VDDQ``/``VSSQ`` is a net pair of its own. It has
its own straps over the sensor and its halo: M7 at 0.544 um on a 2.176 um
pitch over the sensor's M6 pins, and M8 and M9 at 1.6 um on a 6.4 um pitch.
The core straps stop at the quiet grid's edge, and the core M5 and M6 straps,
which pdngen runs across the band, are cut back to the ring's edge after the grid
is built, because the sensor's M5 signal pins sit under them and are reached
from M6 and M7. The two dedicated bump points
are on the quiet M9 straps above the sensor at its mid-height (y 245.295):
``VDDQ`` on the westmost ``VDDQ`` strap (x 215.464) and ``VSSQ`` on the
westmost ``VSSQ`` strap (x 218.664). The path from a bump to the
sensor's pins is one short M9 strap and a via stack, far below the 6.5 ohm
that the 2% limit allows at 2.1 mA.

Scan
----

Synthesis maps every register to DFFHQNx1 or x2, and after the floorplan
each is replaced by the SDFH flop of the same drive and threshold, with its
SE pin on ``scan_en``. After the first global placement the flops of each
level are stitched into eight chains by location:

- The level is cut into eight bands of equal flop count, parallel to the
  edge that holds the scan pins, and chain *i* takes the band beside
  ``scan_in[i]`` and ``scan_out[i]``.
- Within a band the chain runs out from the pin edge and back in an even
  number of lanes, chosen so that the lane width is about
  sqrt(2 x band width x band depth / flops), about 2 um.
- A chain never ends on a synchronizer's first stage: if the last flop is
  one, it changes places with the one before.
- SI takes the previous flop's QN, so each stage inverts. ``scan_out[i]``
  takes the last flop's QN in place of its constant.

A trial setting, off in every release (``SCAN_LEAF_ORDER=1``), regroups each
chain by clock leaf once the clock tree is built: the chain keeps its flops
and ports, and the flops of one leaf follow each other, so that a scan path
seldom joins two leaves. On the top it took the hold buffers from 8,838 to
5,151 in a trial layout (hold buffer record); it is not yet part of a
signed-off release.

``scan_en`` reaches about 13,000 to 22,000 SE pins at each level and gets
its buffer tree from the placement's repair.

Clock entry and trunk
---------------------

``clk`` enters on the east edge at mid-height, in the sensor band. The top
tree runs west along the band to the strip and then north and south in the
strip to the gearboxes, the command and status registers and the parser's
clock pin, which is on the parser's east edge just
north of its bank block. A second branch runs north and south in the east
margin to the slices' clock pins, on their east edges at mid-height. Each
partition pin is reached early by that partition's insertion delay, and
buffers beside the pin set that lead after the tree (Clock Trees, partition
clock pins).

The slices' AXI port registers are balanced with the rest of the slice, and
the AXI port pins of the top are those registers' pins.

Checks
------

``scripts/check_floorplan.sh LEVEL DEF`` holds a placed or routed DEF and
the flow's own settings to these rules, and fails if any is broken. With
``--selftest`` it spoils the input once for each check and fails unless each
spoiled input fails its check.

.. list-table::
   :header-rows: 1

   * - check
     - levels
     - rule
     - spoiled input
   * - utilization
     - partitions
     - cells and macros over the die, 58% within 2 points
     - die 30% wider
   * - channels
     - top
     - gaps between facing partitions with no macro between them at most
       10 um
     - ``u_slice_1`` moved 8 um south
   * - sensor
     - top
     - center within 0.05 um of (0.6 W, 0.5 H), R0
     - sensor moved 10 um east
   * - ring
     - top
     - hard placement blockage and M1 to M4 routing blockages exactly over
       the 5 um ring, no cell and no M1 to M4 shape in it
     - a cell moved into the ring
   * - pins
     - all
     - every port on its edge and half, as in the pin tables, and a top port
       that meets a partition pin within 1 um of its height
     - a pin moved to the north edge
   * - orientation
     - all
     - no macro in R90, R270, MXR90 or MYR90
     - a macro turned R90
   * - chains
     - all
     - eight chains from ``scan_in[i]`` to ``scan_out[i]`` through SI and QN
       (buffers and inverters allowed), every scan flop on exactly one, none
       ending on a synchronizer's first stage
     - one SI pin disconnected
   * - layers
     - all
     - ``MAX_ROUTING_LAYER`` M6 in the partitions and M7 at the top, no
       signal wire above it, partition supply pins on M6 alone, top supply
       nets (quiet pair included) with M8 and M9 straps
     - ``MAX_ROUTING_LAYER`` set to M9
