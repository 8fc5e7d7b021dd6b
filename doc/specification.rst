==========================
Hagenia-RXE specification
==========================

Hagenia-RXE is the receive engine of a dual-port 400GbE storage NIC. It takes
in-order TCP payload from the offload engine on two 512-bit ports, finds the
NVMe/TCP PDUs in it, checks their header and data digests, and writes
H2CData payload to host memory through four 256-bit AXI4 write masters. A
T10 protection field is inserted after each 512- or 4,096-byte block on the
way. The block is built on ASAP7 for 1.4 GHz (714 ps) at the SS corner
(0.63 V, 100 C). It was planned at about 310,000 cells and synthesizes to
342,268, with 28 SRAMs, and it is implemented as a top level with five
hardened partitions.

What is seen at the ports and in the registers is specified in the
Hagenia-RXE interface, and the ports between the levels in Partition ports.
This document gives the structure behind them and the figures from which the
floorplan, clocks, power grid and constraints are built.

Function
========

Each input port carries one 512-bit beat per cycle of the in-order TCP byte
streams of up to 1,024 connections, and beats of different connections may
interleave at any beat. The parser keeps the PDU state of each connection,
frames the NVMe/TCP PDUs at any byte offset, checks the header digest and
the data digest (CRC32C) and steers H2CData payload to the slice and slot
named by the PDU's transfer tag (TTAG). PDUs of other types are consumed and
counted.

Each slice holds 256 command slots. A command is loaded from the command port
and covers the whole data of one NVMe write command. The slice rotates the
payload to block alignment, computes the T10 guard (CRC16) and the reference
and application tags, inserts the 8-byte protection field after each block,
rotates again to the destination buffer's alignment and writes through its
AXI port in bursts that never cross a 4 KB page. When a command's data has
been written, the verdicts of its PDUs have arrived and its write responses
are in, the slice posts a completion on the status port.

Configuration requests arrive as flagged beats on the input streams. Read
responses share the status port with the completions. The thermal and droop
sensor is a black box at the top, and its alarm stalls both input ports and
the write issue of all four slices.

Levels and units
================

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - cells, planned and synthesized
     - SRAMs
     - units
   * - ``rxe_top``
     - 1
     - 30,000; 70,771
     - 8 x 64x256, sensor
     - ``rxe_gearbox`` (four, each with its input steering),
       ``rxe_command_dist``, ``rxe_status_merge``, ``rxe_config``,
       ``rxe_reset_sync``, ``rxe_sensor_if``
   * - ``rxe_parser``
     - 1 (``u_parser``)
     - 60,000; 88,997
     - 4 x 256x64
     - two port pipelines, context caches, connection state banks, digest
       checks, gearbox credits
   * - ``rxe_slice``
     - 4 (``u_slice_0`` to ``u_slice_3``)
     - 55,000; 45,802 each
     - 3 x 256x128, 1 x 256x64
     - command state, slot contexts, block rotator, guard and tags,
       protection field insertion, destination rotator, AXI write master

The synthesized counts are sign-off's from the record run of commit c8c3ab5, with
``SLICE_BYTES`` at 32: 342,976 in all, 11% over the plan of about 310,000,
while the parser and the top are well above their plans and the slices
below. No function was cut or padded to move them.

SRAMs, clock gates and synchronizers are used only through the wrappers
``rxe_sram_256x64``, ``rxe_sram_256x128``, ``rxe_sram_64x256``
(fakeram_256x64, fakeram_256x128 and fakeram7_64x256), ``rxe_clock_gate``
(ICGx1_ASAP7_75t_R) and ``rxe_sync`` (two-flop synchronizer). The sensor
black box is ``rxe_sensor``. The SRAM count is 4 in the parser, 8 in the
gearboxes and 16 in the slices, 28 in all. All SRAMs are single-port. Their
read data is registered and valid in the cycle after a read access, and no
logic uses it in any other cycle.

The slice width is ``SLICE_BYTES`` in ``rxe_pkg``. It is planned at 32 and
may be set from 16 to 32. The AXI data path stays at 256 bits at all
values, and the parser does not change with it.

The SRAM Liberty views are typical-only, with 218 ps clock-to-output and
50 ps setup and hold. Timing figures through an SRAM are therefore
estimates, taken at SS with a 10% derate on the SRAM arcs.

If the parser's first synthesis gives more than about 105,000 cells, one
sign-off level cannot hold it, and the parser is split into one partition
per port before layout. That is a change of levels and is reviewed as one.

Data flow and pipeline
======================

The path of a payload byte, from the input pin to the AXI write, is as
follows.

#. *Input.* Each port's beat is registered at the pin inside the parser,
   with its connection, byte count and configuration flag. A beat with the
   configuration flag is decoded by the parser. ``CONN_CTRL`` writes are
   applied by the parser itself, through the port's context cache, in stream
   order with the port's payload. Other requests go to ``rxe_config`` over
   the ``cfg_`` port in the order of their port.

#. *Connection state.* Each port has a four-entry context cache of
   connection rows. A row is 64 bits and holds the connection's decoded
   header fields and PDU state, not raw header bytes. The rows are kept in
   four 256x64 banks, with ``conn[1:0]`` selecting the bank and
   ``conn[9:2]`` the row. An evicted entry is written back through a
   write-back buffer, and a miss that hits the other port's cache or a
   pending write-back is forwarded from there. A header that is split at any
   byte, between beats or between bursts of its connection, is resumed from
   the fields already decoded into the row. There is no header stash and no
   split-header table, so a split header never puts a connection in error.

#. *Framing.* The common header and the H2CData header are found at any byte
   offset. A pass covers one section of one PDU, so a beat takes one more
   pass, and one more cycle, for every section boundary in it, and any
   number of PDU boundaries can fall in one beat (back-to-back short PDUs).
   The port holds its input while the passes of a beat run. PDUs of other
   types are consumed by their PLEN and counted.

#. *Digests.* The header digest and the data digest are CRC32C over up to 64
   bytes per cycle, pipelined in two stages. A header digest mismatch is a
   connection error. A data digest mismatch gives the PDU the digest-error
   verdict and leaves the connection open.

#. *Steering.* An H2CData PDU goes to the slice in TTAG bits 9:8 and the slot
   in bits 7:0. The parser sends each port's beats on its own stream
   (``pd0_``, ``pd1_``) with the target slice, slot and connection. Each PDU
   appears there as its offset beats, its payload beats and one verdict
   beat. The offset beats carry the DATAO bytes (header bytes 12 to 15) as
   they arrive, with a mask of those present. The verdict beat is sent after
   the data digest has been checked and is good, digest error or abort. The
   parser holds 64 credits for each gearbox and sends at most one beat per
   slice per cycle over both streams, so the top needs no arbitration. Each
   stream runs along the top strip through the same two register stages to
   every gearbox.

#. *Gearbox.* Each slice's gearbox at the top holds 64 entries of 512 bits
   in two 64x256 SRAMs and packs consecutive payload beats of one slot into
   ``SLICE_BYTES`` beats. An empty gearbox passes beats through its output
   register without using the SRAMs. The two SRAMs give 64 bytes of access
   per cycle in all, shared between writes and reads, so a gearbox that is
   buffering takes in at most 64 - ``SLICE_BYTES`` bytes per cycle.

#. *Slice.* The command state (256 slots of 128 bits) is loaded from the
   command port. Beat B of a command carries the 10-bit connection ID. The
   slot word (256 rows of 64 bits) holds the running guard, the offset in the
   block, the running data offset and the sticky digest-error and abort
   bits. A two-entry slot context cache keeps the active slots in registers,
   and a command load into a resident slot updates that entry. The slice
   rejects a PDU whose connection differs from the command's, with its
   payload and its verdict, without touching the command. It compares the
   DATAO bytes of the offset beats, byte by byte, with the command's running
   data offset. The guard CRC16 updates once per beat in one cycle and takes
   partial beats. The protection field follows each block, the destination
   rotator aligns the stream to the buffer address, and the bytes of an
   unfinished AXI beat are parked per slot in two 256x128 SRAMs, so a slot
   switch never writes a partial beat.

#. *Verdicts and completion.* Each verdict is ORed into the slot's sticky
   bits, which are cleared when a command is loaded. A command completes
   after the verdict of the PDU that carried its last byte and the B
   response of its last burst, and its status word carries the accumulated
   result. ``rxe_status_merge`` takes completions, reject words and
   configuration read responses round-robin onto the status port.

Beats for one slice reach its gearbox in the order in which the parser sent
them, because both streams pass the same two register stages to each
gearbox. Between slices the order is free.

A configuration write is ordered only with the payload of its port. A
write to a connection that will then send payload on the other port must be
confirmed by a read response on the status port before that payload is sent,
as the Hagenia-RXE interface states under Configuration requests.

.. include:: spec_parser.rst

.. include:: spec_top.rst

.. include:: spec_slice.rst

Floorplan estimate
==================

The figures of this section are the first estimate, made before any
synthesis. The floorplan in use is given in the next section, which redoes
the sizes from the synthesized netlists.

Areas
-----

Cells are taken at 0.15 um² each. The SRAM sizes are those of the
macros: 16.72 x 42 um for 256x64 (702.24 um²), 16.72 x 84 um for
256x128 (1,404.48 um²) and 33.25 x 46.8 um for 64x256
(1,556.10 um²). The partitions are sized for 58% utilization,
counting cells and macros over the partition's area.

.. list-table:: First estimate of the areas
   :header-rows: 1

   * - region
     - cells
     - cell area (um²)
     - macros
     - macro area (um²)
     - used (um²)
     - needed at 58% (um²)
     - size (um)
     - area (um²)
     - utilization
   * - ``u_parser``
     - 60,000
     - 9,000
     - 4 x 256x64
     - 2,809.0
     - 11,809.0
     - 20,360
     - 46 x 440
     - 20,240
     - 58.3%
   * - each slice
     - 55,000
     - 8,250
     - 3 x 256x128, 1 x 256x64
     - 4,915.7
     - 13,165.7
     - 22,699
     - 231 x 98
     - 22,638
     - 58.2%
   * - top regions
     - 30,000
     - 4,500
     - 8 x 64x256, sensor and ring (34 x 28)
     - 13,400.8
     - 17,900.8
     -
     - strip, band and east margin
     - 32,010
     - 55.9%

The parser spans the die height, because its west edge carries both input
ports, so its width is 20,360 / 440 = 46.3 um, rounded to 46 um. Each slice
height follows from the die height less the sensor band, the two gaps
between slices and the margins at the north and south edges:
(440 - 30 - 2 x 4 - 2 x 5) / 4 = 98 um. The slice width is then
22,699 / 98 = 231.6 um, rounded to 231 um. The top regions are the strip
(55 x 440), the sensor band (231 x 30) and the east margin (2 x 440). The top
has no utilization target of its own.

Regions
-------

.. list-table:: Regions (origin at the south-west corner of the die)
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - contents
   * - die
     - 0 to 338
     - 0 to 440
     - 1.30 tall to 1 wide
   * - ``u_parser``
     - 0 to 46
     - 0 to 440
     - port 0 pipeline north, port 1 south, the four 256x64 at mid-height,
       input pins on the west edge, the ``pd``, ``crd`` and ``cfg`` pins on
       the east edge
   * - top strip
     - 47 to 102
     - 0 to 440
     - steering pipelines along its length, each gearbox's two 64x256
       stacked beside its slice, command distribution and status merge at
       the north end
   * - ``u_slice_0``
     - 105 to 336
     - 337 to 435
     - stream, command and status pins west, AXI and clock pins east
   * - ``u_slice_1``
     - 105 to 336
     - 235 to 333
     - as ``u_slice_0``
   * - sensor band
     - 105 to 336
     - 205 to 235
     - sensor and its ring, clock entry and trunk, alarm and trim registers,
       configuration registers
   * - ``u_slice_2``
     - 105 to 336
     - 107 to 205
     - as ``u_slice_0``
   * - ``u_slice_3``
     - 105 to 336
     - 5 to 103
     - as ``u_slice_0``
   * - east margin
     - 336 to 338
     - 0 to 440
     - clock pin at mid-height, clock branch to the slices' clock pins, AXI
       pin wires and their reset gates

The widths add up as 46 + 1 + 55 + 3 + 231 + 2 = 338 um, and 440 / 338 gives
the outline's 1.3 to 1. The strip and the band are top regions that hold
macros and logic, so the gaps beside the strip (1 um at the parser, 3 um at
the slices, where the top wires reach the slices' west pins) and the band's
30 um are not channels. The channels are the 4 um gaps between ``u_slice_0`` and
``u_slice_1`` and between ``u_slice_2`` and ``u_slice_3``, within the 10 um
limit. The 5 um margins north of ``u_slice_0`` and south of ``u_slice_3``
are left to the top's power grid and wiring.

The band's height is the sensor's 18 um, its 5 um ring on both sides and
1 um of halo to each slice: 18 + 10 + 2 = 30 um. The sensor's center is at
60% of the die width and half its height, (226.464, 245.295), so the sensor
covers x 214.464 to 238.464 and y 236.295 to 254.295, and its ring x 209.464
to 243.464 and y 231.295 to 259.295.

The parser's west edge is the die's west edge, so no top logic lies west of
it. The input ports of the die are the parser's pins, and the parser's input
registers are the pin registers of these ports. The top has no stage of its
own on these ports, because a top region west of the parser could be
reached neither by the clock nor by any other top wire. With a narrow gap
left at each end of the parser, the clock would reach such a stage only
around the parser, over up to about 780 um of tree (about 330 ps), far off
the mean of the top's registers. On the east edge the
slices stand 2 um from the die edge, and their AXI registers are the pin
registers of the AXI ports.

Macros
------

No macro is rotated by 90 degrees, because the SRAM pins are on horizontal
M4. The orientations are R0 and MY, with MX or R180 where a slice is
mirrored.

.. list-table::
   :header-rows: 1

   * - level
     - macros
     - arrangement
   * - ``u_parser``
     - 4 x 256x64
     - one column of 16.72 x 168 um at mid-height, which leaves 29.3 um of
       rows beside it (a 2 x 2 block would leave 12.6 um)
   * - top strip
     - 8 x 64x256
     - two stacked per gearbox, 33.25 x 93.6 um, beside their slice
   * - each slice
     - 3 x 256x128, 1 x 256x64
     - a row of 84 um walls in the west third (66.9 um of its 77 um), pins
       toward the context stage, with the data path crossing over them on M5
       and M6

A row segment shorter than 14 um beside a macro gets no tap cells. A
macro therefore stands against its neighbor or the region's edge, or at
least 14 um from it, and a narrower gap is kept free of cells.

Edges and layers
----------------

.. list-table:: Pins on the die edges
   :header-rows: 1

   * - edge
     - ports
     - pins
     - length (um)
     - pitch (um)
   * - west
     - ``rx0_``, ``rx1_`` (port 0 north half, port 1 south half)
     - 1,064
     - 440
     - 0.41
   * - east
     - ``axi0_`` to ``axi3_``, each beside its slice, and ``clk``
     - 358 per port, 1,433 in all
     - 98 per port
     - 0.27
   * - north
     - ``cmd_``, ``sts_``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 294
     - 55 over the strip
     - 0.19

East and west pins are on M4 and M6 (48 and 64 nm track pitch), north pins
on M5 and M7. The partitions route on M1 to M6 and have their supply pins on
M6. The top routes on M1 to M7, with only M7 (vertical) over the
partitions, and M8 and M9 carry power. The parser's vertical wiring past its
SRAM column is checked by a trial global route at the first placement.

.. include:: spec_floorplan.rst

Clocking
========

There is one clock port, ``clk``, on the east edge at mid-height, where the
sensor band meets it. Both modes run the same clock.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - ``scan_en``
     - setup uncertainty
     - hold uncertainty
   * - func
     - 714 ps
     - 0
     - 20 ps
     - 8 ps
   * - shift
     - 5 ns
     - 1
     - 20 ps
     - 8 ps

Setup is checked at SS (0.63 V, 100 C), hold at FF, and power is taken at TT.
Timing uses 5% OCV. Logic at SS is about 1.45 times slower than at TT and
about twice as slow as at FF (BUFx4f and SDFHx1 in the kit's Liberty), and
the budgets below use the SS figures of the cells rather than the SRAM
derate.

Tree
----

The top tree enters at the clock pin and runs west along the sensor band to
the strip, then north and south along the strip to the gearboxes, the
command and status registers and the parser's clock pin. A second branch runs
north and south in the east margin to the slices' clock pins, which are on
their east edges at mid-height. The tree reaches each partition's clock pin
early by that partition's insertion delay, so that registers at all levels
are clocked together.

Every level's constraints limit the transition on clock paths to 70 ps in
both modes, about a tenth of the period. Chip integration times the block
with the hand-off constraints, so the limit is written there rather than
kept as a setting of the tree builder. A slow clock edge costs the period
twice, in clock-to-output that grows with the edge and in OCV on a longer
insertion. The trees are built to meet the limit at SS at every pin (Clock
Trees), and the limit is measured at SS, TT and FF in both modes.
Register clock pins are also held to 60 ps at TT, which sign-off requires.

The balanced latency is set by the registers farthest from the clock pin.
At about 43 ps per 100 um of tree at SS (300 ps for 700 um in finding R8 of
the Hagenia-RXE design review), the path to the parser's far corners (about
290 um to its pin and 270 um inside) gives about 240 ps, and the path to the
slices' far corners about 190 ps. The first estimate of the balanced latency
is therefore 240 ps.

Port registers
--------------

The neighbours on every side are clocked from the same balanced chip tree as
Hagenia-RXE, so the I/O budgets of the die, and the port budgets of each
partition, count from the mean clock arrival at the registers of the level
that is timed. What a port register's latency can spend is therefore its
offset from that mean, and sign-off holds every register on a port path
within 5% of the period (35.7 ps) of the mean at each corner. Every port
register stays on its level's balanced tree, and no level has an early
branch.

An output port register then has the period less the uncertainty and the
output budget for clock-to-output and the wire to its pin, and an input port
register the same for its input path.

.. list-table:: Time left at the port registers at SS
   :header-rows: 1

   * - side
     - budget
     - time left (ps)
     - registers at the pins
   * - west (``rx``)
     - 285 ps
     - 409
     - parser input registers and ``rx_ready``
   * - north (``cmd_``, ``sts_``)
     - 320 ps
     - 374
     - pin stages of the command and status ports
   * - east (``axi``)
     - 355 ps
     - 339
     - slice AXI pin registers, loaded by plain enables

An input port that steers many registers spends most of that time on its
fanout. ``awready`` and ``wready`` reach only the load enables of the AXI pin
registers (about 300 of them for ``wready``) and the gate of their skid, and
``sts_ready`` only the enables of the status pin stage. The AXI pin
registers take no clock gate, because a gated register sits at the gate's
own latency, off the mean.

The input ports of the die have a minimum input delay of 0, so each input
register needs a data delay at FF of about the clock skew between the
neighbour and itself. The largest hold repairs are at the 1,062 ``rx``
inputs and at the about 4,360 SRAM input pins against the SRAMs' 50 ps
hold.

Reset
=====

There is one clock domain and one reset. ``rst_n`` is asynchronous and active
low at the pin. It is also the ARESETn of the four AXI ports and the reset of
the offload-engine interface, so both neighbors reset with the block and a
transfer in flight when the reset begins is abandoned on both sides.

``rxe_reset_sync`` synchronizes ``rst_n`` with a two-flop synchronizer. The
top takes the synchronized reset directly, and each partition registers it
once at its ``rst_n`` pin, one edge later. Every register that needs a
reset uses a synchronous one, because the ASAP7 scan flops have no
asynchronous reset. Clock gates are enabled while the reset is asserted, so
gated registers take their reset values.

The minimum reset is ``rst_n`` low for 8 cycles of a running ``clk``. The
synchronizer sees any low pulse of two cycles or more, and each level's
reset then stays asserted for the pulse's length, give or take one cycle of
sampling. One edge of synchronous reset clears a register, so within the 8
cycles each register sees at least seven edges of reset, which clears
all pipelines, caches and handshakes of the design with margin. The
assertion reaches the registers at most four edges after the pin falls
(three through the synchronizer and one at the level). The neighbors take
the same pin and the same minimum.

Outputs in reset
----------------

Every handshake output of the die is a register, or a partition's register
wired to the pin, and is cleared by the synchronized reset. No port accepts
a transfer and no valid output is high from the fifth edge after ``rst_n``
falls until the clear sweep has ended. AXI also requires AWVALID and WVALID
to be low while ARESETn is low, so the top gates the ``awvalid`` and
``wvalid`` pins of the four AXI ports with the ``rst_n`` pin itself. They
fall with ``rst_n``, within one clock period, and stay low until the sweep
has ended. These eight gates are the only logic besides the synchronizer
that the raw reset reaches. Their paths, from the north ``rst_n`` pin to the
pins on the east edge, are bounded by the same one-period maximum delay as
the path into the synchronizer, the pins' output budget included. The other
handshake outputs are not gated, because that would put an asynchronous path
to every east and west handshake pin, and the neighbors take the same pin,
so they ignore those outputs during the four edges.

Clear sweep
-----------

When a level leaves reset it writes zero to all rows of its SRAMs, one row
per cycle, for 256 cycles (the gearbox SRAMs' 64 rows are written in the
first 64). A port opens only when every level behind it has ended its sweep.
The edges of the release are given in the Top level section, under Reset
and clear sweep. When ``rst_n`` rises close to an edge, the synchronizer may
sample it one edge later, and the whole sequence moves by one cycle.

What reset clears
-----------------

.. list-table::
   :header-rows: 1

   * - state
     - value after reset and sweep
   * - connection rows, context caches, write-back buffers
     - every connection closed, caches empty
   * - command state and slot words
     - all slots idle, sticky bits clear
   * - park SRAMs, slot context caches
     - empty
   * - gearboxes and steering pipelines
     - empty, 64 credits for each gearbox at the parser
   * - AXI masters
     - no burst open, no response outstanding
   * - status merge
     - empty
   * - counters
     - 0
   * - ``SENSOR_TRIM``
     - 0
   * - ``ALARM`` bit 1 (seen)
     - 0
   * - stall registers
     - low

Scan
====

The design is fully scanned. All registers are scan flops, and the SRAMs
and the sensor are outside the chains. Each level has eight chains, stitched
by location after the first global placement, and the chains of one level
differ in length by at most one register.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - partition ports
   * - 0 to 7
     - ``rxe_top``
     -
   * - 8 to 15
     - ``u_parser``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 16 to 23
     - ``u_slice_0``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 24 to 31
     - ``u_slice_1``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 32 to 39
     - ``u_slice_2``
     - ``scan_in[7:0]``, ``scan_out[7:0]``
   * - 40 to 47
     - ``u_slice_3``
     - ``scan_in[7:0]``, ``scan_out[7:0]``

Clock gates take ``scan_en`` on their SE pin, so gated registers shift.
Because resets are synchronous, a reset held during shift does not disturb
the chains. ``scan_en`` is constant in each mode (0 in func, 1 in shift) and
gets a buffer tree at each level. The scan ports are timed in mode shift
with 1 ns, a fifth of the period, outside on each side. A shift simulation
passes a pattern through every chain.

Power and IR drop
=================

The core supply is ``VDD``/``VSS``, 0.63 V at SS and 0.7 V at TT. The sensor
has its own quiet pair ``VDDQ``/``VSSQ`` at core voltage, fed from two
dedicated bump points on M9. SLVT cells are at most 25% of each level's
cells.

.. list-table:: Static IR limits, shared between the levels because their drops add
   :header-rows: 1

   * - rail
     - level
     - limit
     - at 0.7 V
   * - ``VDD``/``VSS``
     - top (bumps to the partitions' M6 pins)
     - 1.5%
     - 10.5 mV
   * - ``VDD``/``VSS``
     - each partition (M6 pins to cells)
     - 1.5%
     - 10.5 mV
   * - ``VDD``/``VSS``
     - sum
     - 3%
     - 21 mV
   * - ``VDDQ``/``VSSQ``
     - top (bumps to the sensor)
     - 2%
     - 14 mV

The sensor draws 1.5 mW, 2.1 mA at 0.7 V. The quiet rail thus allows about
6.5 ohm from each bump point to the sensor's supply pins.

The IR analysis takes the SRAMs and the sensor at fixed power and the
standard cells at the power of the workload run's activity at TT.

.. list-table:: SRAM and sensor power for IR analysis
   :header-rows: 1

   * - macro
     - each (mW)
     - parser
     - each slice
     - top
     - total (mW)
   * - 256x128
     - 4.0
     -
     - 3 (12.0 mW)
     -
     - 48.0
   * - 256x64
     - 2.5
     - 4 (10.0 mW)
     - 1 (2.5 mW)
     -
     - 20.0
   * - 64x256
     - 3.5
     -
     -
     - 8 (28.0 mW)
     - 28.0
   * - sensor (``VDDQ``)
     - 1.5
     -
     -
     - 1 (1.5 mW)
     - 1.5
   * - total
     -
     - 10.0
     - 14.5
     - 29.5
     - 97.5

Sensor and alarm
================

The sensor's views (LEF, Liberty and GDS abstract) are written from the
analog team's figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - size
     - 24 x 18 um, signal pins on M5
   * - ``clk``
     - core clock
   * - ``temp[9:0]``, ``alarm``
     - outputs, registered inside, 95 ps clock-to-output
   * - ``trim[3:0]``
     - input, 45 ps setup, 15 ps hold
   * - pin capacitance
     - 2 fF per pin
   * - supply
     - 1.5 mW from ``VDDQ``/``VSSQ``

The sensor is placed R0 with its center at (226.464, 245.295). A 5 um ring around
it is free of cells and of routing on M1 to M4, so the top reaches its pins
on M5 and above. The trim register (``SENSOR_TRIM``) and the capture
registers of ``temp`` and ``alarm`` stand in the band next to the ring, on
the sensor's clock branch, so that little skew stands against the 15 ps hold
of the trim pins.

The alarm stalls both input ports and the write issue of all four slices
within three cycles of the alarm pin. The parser and each slice register
the alarm once, at their ``stall`` input, and every register that drives
``rx0_ready``, ``rx1_ready`` or the valid of a new AXI transfer takes the
registered stall. The top registers it in the band for the ``ALARM``
register.

.. list-table:: Alarm path, for an alarm that changes after edge N
   :header-rows: 1

   * - edge
     - event
   * - N
     - the sensor's alarm output changes
   * - N+1
     - the stall registers of the parser and the slices capture it
   * - N+2
     - ``rx0_ready`` and ``rx1_ready`` load 0, and the slices raise no new
       ``awvalid`` or ``wvalid``
   * - N+3
     - first edge at which no input beat is accepted and no new write is
       issued

A valid already raised stays high until its handshake, as AXI requires. The
stall ends in the same number of cycles after the alarm falls. Commands,
status words, B responses and configuration writes go on during the stall.

The longest alarm wire runs from the sensor to ``u_slice_0``'s stall pin,
about 220 um. With the sensor's 95 ps clock-to-output it fits well within the
port budget below.

Partition port budgets
======================

Every partition port is registered next to its pin, and so is each top
port, by the parser for the input streams, by the
slices for the AXI ports and by the top for the command and status ports. A path between levels is therefore a
register-to-pin path in one level, the top wire and a pin-to-register path
in the other. When the other level is the top, its register is the end of
the top wire. The figures below are relative to the clock edge at the
registers, which the tree makes the same at all levels.

.. list-table:: Split of a boundary path in mode func at SS
   :header-rows: 1

   * - part
     - budget (ps)
     - first estimate of use
   * - period less setup uncertainty
     - 694
     -
   * - launching level, register to pin
     - 278
     - 120 (SDFHx1 clock-to-output and pin driver)
   * - top wire with its buffers, skew between levels and OCV
     - 138
     - 20 ps of matching error at each end, about 50 ps of OCV, and the
       rest for wire and one buffer stage
   * - capturing level, pin to register, with setup
     - 278
     - 60 (input buffer and 40 ps setup)

Each partition thus gets 278 ps inside for each port (40% of 694 ps), and
sees the rest, 694 - 278 = 416 ps, as its input or output delay, measured
from the mean clock arrival at its registers. The top wire's share is small
because every crossing runs between registers that sit beside the pins on
both sides. A crossing that cannot keep to it (the command and status paths
to the far slices) gets a register stage of the top beside the slice.

.. list-table:: Port budgets by group, mode func
   :header-rows: 1

   * - level
     - ports
     - other end
     - input delay (ps)
     - output delay (ps)
     - min input delay (ps)
   * - ``rxe_parser``
     - ``rx0_*``, ``rx1_*``
     - offload engine, at the die pins
     - 285 at the die clock pin
     - 285 at the die clock pin
     - 0 at the die clock pin
   * - ``rxe_parser``
     - ``pd0_*``, ``pd1_*``
     - steering registers in the strip
     -
     - 416
     -
   * - ``rxe_parser``
     - ``crd_return``
     - gearboxes
     - 416
     -
     - 0
   * - ``rxe_parser``
     - ``load_mark``, ``load_slice``, ``load_fence``
     - command distribution
     - 416
     - 416
     - 0
   * - ``rxe_parser``
     - ``cfg_*``, ``cfg_event0``, ``cfg_event1``
     - ``rxe_config``
     - 416
     - 416
     - 0
   * - ``rxe_slice``
     - ``in_*``
     - gearbox
     - 416
     - 416
     - 0
   * - ``rxe_slice``
     - ``cmd_*``, ``sts_*``
     - command distribution, status merge
     - 416
     - 416
     - 0
   * - ``rxe_slice``
     - ``axi_*``
     - AXI fabric, at the die pins
     - 355 at the die clock pin
     - 355 at the die clock pin
     - 0 at the die clock pin
   * - both
     - ``stall``
     - sensor alarm (95 ps clock-to-output)
     - 416
     -
     - 0
   * - both
     - ``rst_n``
     - reset synchronizer
     - 416
     -
     - 0

The ``rx`` and ``axi`` ports carry the top's I/O budgets, because the
parser's and the slices' pins are the die's pins. Inside they get what the
I/O delays leave: 714 - 20 - 285 = 409 ps for ``rx`` and 714 - 20 - 355 =
339 ps for ``axi``. In mode shift the scan ports take 1 ns outside on each
side. ``scan_en`` is held by case analysis at sign-off in both modes, and
the flow leaves it free in func with its delay counted from the edge, so
that the shift paths get hold repair while its buffer tree has the whole
cycle.

The budgets are checked in each partition's sign-off and again by timing the
assembled design flat, with extracted parasitics across both levels (runs,
flat timing record). The die's own pins take more outside than the I/O
delays alone. The top buffers each of them beside its partition pin, its
port delays count from the mean of its own registers while the slices
capture on their own early clock, and the parser's registers stand after
that mean. Flat timing of the top with its port buffers, against the
partitions of commit 3a57a0b, gave the figures below, and those groups are
rebudgeted in the partitions' own constraints so that each partition keeps
its margin in the assembled design. The slices' ``axi`` inputs fan out to
the write buffer's data registers, and the window that their setup and hold
leave is narrow, so their minimum input delay takes 15 ps of the 21.3 ps
that the assembled design gives hold there. The top's layouts on slices
built to these figures then read another 10 ps short at ``axi_awready``,
which the inputs' 284 ps inside takes up, and the slices' outputs,
repaired for the shorter time inside, reached the ``axi*_wdata`` pins
12 ps early for the top's hold, which the minimum output delay of -20 ps
holds back.

.. list-table:: Rebudget of the die's own pins, mode func
   :header-rows: 1

   * - level
     - ports
     - flat minus own (setup, hold)
     - time inside, inputs (ps)
     - min input delay (ps)
     - time inside, outputs (ps)
   * - ``rxe_slice``
     - ``axi*``
     - inputs -14.4, +21.3; outputs -60.9, -17.0
     - 284
     - -10
     - 280, minimum output delay -20
   * - ``rxe_parser``
     - ``rx*``
     - inputs -40.5, +24.6; outputs -14.8, -2.6
     - 364
     - -20
     - 365

Final budgets
-------------

The table below gives each partition port group's time inside and delay
outside in mode func, as the constraints set them, beside flat timing's worst
crossing of that group in the latest record run of sign-off (runs, flat
timing record), with the top's port buffers in: setup at SS and hold at FF, in both
modes, in the worst copy of the partition. Every crossing is positive. The
scan groups are left out: they take 1 ns outside in shift and carry nothing
in func. The table is written by ``make budget-table`` from the budgets and
the flat timing report.

.. include:: partition_budgets.rst

Throughput
==========

The write ports carry 4 x ``SLICE_BYTES`` bytes per cycle, protection fields
included. At 32 bytes and 1.4 GHz this is 128 bytes per cycle, or
1.43 Tb/s. It is reached while each input port's consecutive beats alternate
between at least two slices, as they do when the offload engine interleaves
ready connections beat by beat.

A run of one connection goes to one slice. Its gearbox drains
``SLICE_BYTES`` bytes per cycle and, while buffering, takes in at most
64 - ``SLICE_BYTES``, because its two single-port SRAMs give 64 bytes of
access per cycle in all. Such a run is therefore accepted at no more than
32 bytes per cycle per port at ``SLICE_BYTES`` = 32, half the port's rate,
and the gearbox measurement in the Top level section gives about 30.
No change inside the fixed set of 28 single-port SRAMs removes this limit.

.. list-table::
   :header-rows: 1

   * - traffic
     - testbench run
     - goal at ``SLICE_BYTES`` = 32
   * - both ports interleaving connections of different slices beat by beat
     - workload
     - at least 98% of 4 x ``SLICE_BYTES``, 125.4 bytes per cycle
       (1.40 Tb/s)
   * - both ports sending whole-segment runs (1,448 bytes) of one
       connection, each port alternating between two slices from segment to
       segment
     - segment_runs
     - at most 32 bytes per cycle into each slice while it receives a run
       (known limit), reported

Each PDU also costs its input port cycles that carry no payload. The
parser's port takes four cycles for each header pass, and it sends every
verdict, and the part of a beat that follows a PDU boundary, as beats of
their own on the stream that the port's two slices share. These cycles
grow in share as the PDUs get shorter, and the workload misses the goal at
PDUs of 4,096 bytes, which it is run at. Meeting it there needs a header pass
of one cycle and verdicts that travel with the last payload beat, which
changes the parser's passes and the stream between parser and slices.

The workload run sends 16 commands on each slice, each with one H2CData PDU
of 4,096 bytes, and prints ``FIGURE write_bytes_per_cycle`` and
``FIGURE slice_bytes``, from which the sign-off goal is computed, and gives
the activity for power. Ahead of that it sends one PDU of 65,024 bytes per
slice with both digests and prints the same figures with the prefix
``long_pdu_``. The segment_runs run prints its own figure. The
measured figures of both stand in the run records and in the table of
targets and results.

At ``SLICE_BYTES`` = 16 the write ports carry 64 bytes per cycle, which still
carries one input port at full rate, and a one-connection run is accepted at
16 bytes per cycle.

.. include:: model.rst
