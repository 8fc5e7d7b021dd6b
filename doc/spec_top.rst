Top level
=========

The top level ``rxe_top`` joins the parser partition, the four slice
partitions and the sensor macro. It holds the units of the table. The parser
and the slices are hardened on their own and appear here as instances. The
top level runs from ``clk`` alone, and every register in it has a synchronous
active-low reset or none.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``rxe_reset_sync``
     - ``u_reset_sync``
     - synchronizes ``rst_n`` and times the clear sweep
   * - ``rxe_pd_stage``
     - ``u_steer0``, ``u_steer1``
     - first steering register of each parser stream
   * - ``rxe_gearbox``
     - ``g_gearbox[0..3].u_gearbox``
     - second steering register, entry buffer, packing to ``SLICE_BYTES``
       and credit return for one slice
   * - ``rxe_command_dist``
     - ``u_command_dist``
     - command pin stage and steering to the slices
   * - ``rxe_status_merge``
     - ``u_status_merge``
     - round-robin merge of completions and read responses onto ``sts_``
   * - ``rxe_config``
     - ``u_config``
     - configuration registers, event counters and read responses
   * - ``rxe_sensor_if``
     - ``u_sensor_if``
     - trim and temperature registers beside the sensor, alarm wiring
   * - ``rxe_sensor``
     - ``u_sensor``
     - the sensor macro (black box)

The top-level AXI ports connect straight to the ``axi_`` ports of the slices.
The port registers of each slice serve as the pin registers, because the
slices abut the east edge. Chains 8 to 15 of ``scan_in`` and ``scan_out``
belong to the parser and chains 16 to 47 to slices 0 to 3, eight each. Chains
0 to 7 are the top's own, and ``scan_out[7:0]`` is 0 until the chains are
stitched.

Steering pipeline
-----------------

Each parser stream (``pd0_``, ``pd1_``) is registered once in its
``rxe_pd_stage`` and then a second time in every gearbox, which takes the
beats whose ``pdN_slice`` equals its own slice number. The parser never sends
beats for one slice on both streams in one cycle, so the second register
selects one stream without arbitration. Both streams therefore reach every
gearbox through exactly two registers. The gearbox input has no back-pressure,
because the parser sends a beat only while it holds a credit for that
gearbox.

Gearbox
-------

Each gearbox buffers up to 64 entries, one entry for each beat that it takes
from a stream. The data of an entry is kept in the two 64x256 SRAMs at the
same row, and its other fields in registers.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - held in
   * - data 255:0
     - 256
     - ``u_store_low``
   * - data 511:256
     - 256
     - ``u_store_high``
   * - verdict
     - 2
     - data bits 1:0 of a verdict entry, which has no data
   * - kind and byte count
     - 7
     - register, as one code: the byte count of a payload entry, or bit 6
       and the kind in bits 1:0 for any other entry
   * - slot
     - 8
     - register
   * - connection
     - 10
     - register

The second steering register, each row of the field registers and the
output register have clock gates of their own, so they hold their contents
without a multiplexer.

An entry that arrives while the buffer is empty, no read is in flight and the
head queue holds at most one entry bypasses the SRAMs. Otherwise it is written
to the SRAMs. Reads take the oldest entry into a head queue of two entries,
from which the packing stage takes one entry at a time.

Packing rules
~~~~~~~~~~~~~

Consecutive payload entries of the same slot and the same connection form a
run. The packing stage shifts each entry of a run behind the bytes that the
run still holds and sends full beats of ``SLICE_BYTES`` bytes on ``in_``.
The rules are:

1. Payload bytes leave in stream order, left-aligned, with ``in_bytes`` equal
   to ``SLICE_BYTES`` in every beat except the last beat of a run.
2. The last beat of a run holds the remaining 1 to ``SLICE_BYTES`` - 1 bytes.
   It is sent only when the next entry is of another slot or connection, or
   is an offset or verdict entry, or when a fence is due. Until then it
   waits, however long.
3. Offset and verdict entries leave as beats of their own, with ``in_bytes``
   of 0, in their place in the stream. An offset beat carries data bits 35:0
   as received, and a verdict beat carries the verdict. A fence leaves as a
   beat of kind 3 (``KIND_FENCE``) with ``in_bytes`` of 0.
4. Data bytes of a beat above ``in_bytes`` are undefined.

Two interleaved PDUs of one slot from different connections are therefore
never mixed in one beat.

The packing stage holds up to 64 + ``SLICE_BYTES`` - 1 bytes, and its oldest
bytes are always the next beat. It sends one beat a cycle while the slice is
ready. The next entry of a run joins the bytes that remain in the cycle in
which the stage sends its last full beat, or at once when the stage holds only
a waiting partial beat. An entry therefore costs no cycle beyond its beats,
whatever its byte count. A partial beat that ends a run leaves in the cycle in
which the next entry is taken.

Fences
~~~~~~

A fence marks the place of a command's beat B in the gearbox stream of its
slice, so that the slice orders the command behind the payload accepted
before it (see the slice's Command order). The command distribution sends
``fence`` when the parser has passed on every beat accepted before the beat
B (see Load marks below). The
gearbox counts the entries that reach its second steering register
(``entered``) and those that the packing stage takes (``taken``), seven bits
each, and ``fence`` stores ``entered``, with the entry in the register at
that moment, as a ticket in a queue of eight. The oldest ticket is due when
it equals ``taken``, and it is kept in a register of its own, apart from the
queue, so that the compare needs no read select. While a fence is due, no entry is taken, a waiting tail
is sent at once, and when the packing stage is empty the output register
takes the fence beat and the ticket leaves the queue. A fence takes no row
and no credit, and it costs one beat, and one partial beat when it splits a
run.

A ticket stays queued only until its fence beat leaves, and at most six
beats B of one slice stand between the pins and the slice's lookup stage
(the skid, the two entries beside the slice, the slice's command register
and its load register), so the queue never overflows. Entries in flight are
at most 67, so seven-bit counts never wrap past a ticket.

A beat that leaves the parser at cycle t (``pdN_valid``) is in the first
steering register at t + 1 and in the second at t + 2. A ``load_fence`` of
the parser at cycle t passes one register in the command distribution and
reaches the gearbox as ``fence`` at t + 2, so its ticket counts every entry
that left the parser up to cycle t. No beat for the fence's slice leaves the
parser in that cycle, and the beats after it are not counted. The alignment
has no margin on the late side: a register added on this path, for example
at a partition boundary, would count the next beat of the slice.

SRAM access and credits
~~~~~~~~~~~~~~~~~~~~~~~

Both SRAMs are accessed together, once a cycle at most, so the buffer moves
one 64-byte entry a cycle in all, shared by writes and reads. A write always
has priority, because the steering register cannot wait. A read is issued only
when the head queue will have room for its data in the cycle after the access,
counting the entry that the packing stage takes in the cycle of the read.
Read data is used only in that cycle. Each of the 64 rows can be full at once,
so the gearbox keeps an empty flag beside its pointers.

Bit N of ``crd_return`` is a registered pulse for every entry of gearbox N
that is read from the SRAMs or bypassed. There is at most one pulse a cycle.
The parser's 64 credits cover the 64 rows, and entries in the steering
registers count against them, so the buffer never overflows.

Throughput
~~~~~~~~~~

A gearbox that is buffering spends one cycle writing and one reading for
every 64-byte entry, so it accepts at most 32 bytes a cycle, which is
``SLICE_BYTES`` at the planned size. A port reaches 64 bytes a cycle only
while its beats alternate between slices, so that each gearbox takes a beat
at most every other cycle and bypasses its SRAMs. The figures of the table
were measured on one gearbox at ``SLICE_BYTES`` = 32 with 4,096-byte PDUs and
the slice always ready.

.. list-table::
   :header-rows: 1

   * - traffic
     - output (bytes a cycle)
     - SRAM writes
   * - a run of one connection, beats back to back
     - 30.5
     - every entry
   * - one beat every other cycle
     - 30.9
     - none

The figures include the offset and verdict entries of every PDU, which carry
no payload. Payload that does not start on a beat boundary, as after a 28-byte
header, costs nothing more, because an entry takes no cycle beyond its beats.
In the top-level workload, in which each port alternates beat by beat between
two slices, the four write ports carry 128 bytes a cycle.

Latency
~~~~~~~

A beat that the first steering register captures at edge S is in the second
register after S+1, in the head queue after S+2 and in the packing stage after
S+3, and it can appear on ``in_`` from edge S+4 when it bypasses the SRAMs.
A buffered entry needs one more edge for the SRAM read.

Command distribution
--------------------

``cmd_`` is registered at the pins, with a skid register and a registered
``cmd_ready``. The word registers of the pin stage load the pin word whether
or not it is valid, so ``cmd_valid`` steers only the handshake registers.
Each slice has two entries of its own, placed beside the slice's ``cmd_``
pins, which are written and read in turn. The oldest beat is copied, with
bits 127:126 cleared, to the next entry of the slice named in those bits.
An entry that holds no beat loads the head in every cycle, so neither the
deliver bit from the pin stage nor the slice's ``cmd_ready`` reaches the word
registers, and the entry to be read drives ``cmd_data``.

Load marks
~~~~~~~~~~

Each beat B also sends a mark to the parser. A register at the pins takes
the transfer of a beat B as ``load_mark`` with its slice bits as
``load_slice``, and the slice is written into a queue of four. The parser
answers each mark in order with ``load_fence`` once neither of its ports
holds a beat accepted before the beat B (Parser, Load marks). The answer is
registered beside the pins (``fence_arrived``), and in the next cycle the
gearbox of the slice at the head of the queue gets a one-cycle ``fence``
pulse and the head leaves. The mark is taken at the pins, so a beat B that
waits in the command path does not move its fence.

The pin stage counts the marks that have not been answered, from the cycle of
their transfer to the cycle after ``load_fence``. The skid's ready falls while
three or more are outstanding, and a fourth beat B can still transfer in the
cycle in which it falls, so the parser never holds more than its four marks.

The slice's ``cmd_ready`` reaches only the registers beside the slice, so the
pin stage works from two credits for each slice. A copy takes a credit, and the credit
returns through a register beside the slice one cycle after the slice has
taken a beat. Every path between the pin stage and the registers beside a
slice therefore runs from register to register, with no more than a credit
or valid update or a data multiplexer at the far end.

Beats for every slice pass through the same queue, and a beat for a slice
without a credit holds all later beats. Beats therefore reach the slices in
the order of ``cmd_``. A beat accepted at edge C is offered to its slice from
edge C+1 at the earliest. A credit is back three cycles after its copy, so
one slice alone takes two beats every three cycles. A stream in which every
command goes to another slice than the one before passes at one beat a
cycle, provided that the slices take their beats as soon as they are
offered.

.. list-table::
   :header-rows: 1

   * - registers
     - placed
   * - ``u_command_dist.u_skid``, ``u_command_dist.credit``,
       ``u_command_dist.load_mark``, ``u_command_dist.load_slice``,
       ``u_command_dist.marks_out``, ``u_command_dist.mark_slice``,
       ``u_command_dist.fence_arrived``, ``u_command_dist.fence``
     - at the ``cmd_`` pins
   * - ``u_command_dist.g_stage[N]`` (``full``, ``held``, ``taken``,
       ``write_entry``, ``read_entry``, ``entry``)
     - beside the ``cmd_`` pins of slice N

Status merge
------------

The status merge keeps one held word for each of its five sources, slices 0
to 3 and the configuration unit. A slice's word first enters a stage
register, placed beside the slice's ``sts_`` pins, whose registered
``sts_ready`` is high while the stage is empty. The stage passes the word on
while the merge's registered ready for that slice shows the held word empty.
An empty held word loads the stage's word in every cycle, so the stage's
valid steers only the handshake registers of the merge. Paths in both
directions across the die thus run from register to register. The
configuration unit has no stage and sees the merge's ready directly. One
source can deliver a word every second cycle.

The merge offers the word of the first source with a held word, counting on
from the source that won last in the order 0, 1, 2, 3, configuration unit,
and moves it on when the status pin stage has room. With all five sources
busy the port carries one word a cycle, and each source waits at the merge
for at most four words of others. The pin stage (``u_status_pins``) is a
register and a skid register at the ``sts_`` pins, so ``sts_ready`` drives
only their load enables and the skid's valid, and the merge sees the stage's
registered ready. The skid takes the word that the merge sends in the cycle
after ``sts_ready`` falls, so up to two words that the merge has already
taken can stand in the pin stage ahead of the others. A slice word that its
stage takes at edge T is on ``sts_`` from edge T+2 at the earliest.

A slice's word gets its slice number in bits 57:56, and a read response keeps
0 there. A slice word is stored as the 42 bits that completions and rejects
use (type, slot, connection, code and blocks written), and its other bits
leave as 0.

.. list-table::
   :header-rows: 1

   * - registers
     - placed
   * - ``u_status_merge.g_stage[N]`` (``full``, ``ready``, ``word``)
     - beside the ``sts_`` pins of slice N
   * - held words, arbiter and ready registers of ``u_status_merge``
     - between the slices' stages and the pin stage
   * - ``u_status_pins``
     - at the ``sts_`` pins

Configuration unit
------------------

``rxe_config`` takes the requests that the parser passes on ``cfg_``. A write
takes effect at the edge that accepts it. A read builds its response at the
edge that accepts it, from the register values before that edge, and
``cfg_ready`` stays low until the status merge has taken the response, so at
most one response is outstanding. A stream of writes is accepted at one a
cycle.

.. list-table::
   :header-rows: 1

   * - register
     - source of its value
   * - ``ID``
     - constant 0x52584531
   * - ``SENSOR_TRIM``
     - trim register in the sensor interface, beside the sensor, reset 0
   * - ``SENSOR_TEMP``
     - temperature register of the sensor interface
   * - ``ALARM``
     - bit 0 the alarm registered once, bit 1 set by bit 0 and cleared by a
       write of 1 to bit 1
   * - counters
     - each adds its ``cfg_event0`` and ``cfg_event1`` bits in every cycle

A clear of ``ALARM`` bit 1 in a cycle in which bit 0 is high leaves bit 1 set.
The event bits are registered once beside the counters, because they cross
the die from the parser, so an event bit that is high before edge e is
counted at edge e+1. A read accepted at edge e returns the counters as they
were before e.

Reset and clear sweep
---------------------

``rxe_reset_sync`` passes ``rst_n`` through the two-register ``rxe_sync`` and
drives the result as the synchronous reset of the top level and the
``rst_n`` port of every partition. Its sweep counter runs for
``CLEAR_CYCLES`` (256) cycles from the first edge at which the top is out of
reset. In the edge count of the interface's Reset section, the synchronized
reset rises at edge 2, the counter runs at edges 3 to 258, and the ready
registers of ``rx0_``, ``rx1_``, ``cmd_`` and ``cfg_`` load 1 at edge 259,
one edge before the first transfer. The status merge needs no such hold,
because no source has a word before the sweeps end.

The handshake outputs ``rx0_ready``, ``rx1_ready``, ``cmd_ready``,
``sts_valid`` and the ``awvalid``, ``wvalid`` and ``bready`` of the four AXI
ports are registers, or partition registers wired to the pins, and fall when
the synchronized reset reaches them: the top's at the third edge after the
fall of ``rst_n``, and the partitions' at the fourth. The top ANDs each
slice's ``axi_awvalid`` and ``axi_wvalid`` with the ``rst_n`` pin on the way
to the die's pins, so those eight fall with ``rst_n`` itself. A transfer in flight
when the reset begins is abandoned on both sides, because the neighbors take
the same reset. A command
beat that the top accepts before a slice's sweep has ended waits in the
command register until the slice is ready.

Sensor interface and alarm path
-------------------------------

The sensor is placed with its signal pins on its west edge, facing the
sensor interface registers. ``rxe_sensor_if`` holds the ``SENSOR_TRIM``
register, which drives ``trim`` directly for its 45 ps setup, and registers
``temp`` and ``alarm`` for the configuration unit. The alarm itself goes unregistered from
the sensor pin to the ``stall`` port of the parser and of every slice. The
input streams have no pin stage at the top, because the parser abuts the
west edge and its input registers serve as the pin registers. The alarm changes 95 ps after a
rising edge N, and the path runs as in the table.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - N
     - the sensor's alarm register changes
   * - N+1
     - the stall registers of the parser and the four slices
       capture the alarm
   * - N+2
     - the ``rx0_ready`` and ``rx1_ready`` registers go low, and the slices
       hold new ``awvalid`` and ``wvalid`` low
   * - N+3
     - first edge without a transfer on ``rx0_`` and ``rx1_`` and without a new
       AXI address or write transfer

The path therefore takes three cycles. The stall ends in the
same way three cycles after the alarm falls. The alarm wire must reach every
stall register within one cycle after the sensor's 95 ps clock-to-output.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - four slices and a configuration read response hold a word together
     - they leave one a cycle in round-robin order, each after at most four
       words of others, and the words of one source keep their order
   * - a configuration write arrives during payload traffic
     - it takes effect at its accepting edge and never stalls the streams,
       and a trim write is on the sensor's ``trim`` pins after that edge
   * - a write of 1 to ``ALARM`` bit 1 while the alarm is high
     - bit 1 stays set
   * - a read response waits while more requests arrive
     - ``cfg_ready`` is low and the parser holds them in order
   * - a command beat for a slice that is not ready
     - later beats for every slice wait behind it
   * - payload of one slot from two connections interleaves
     - the runs are packed apart and each partial beat is sent at the switch
   * - ``rst_n`` falls while a transfer is in flight
     - the handshake outputs fall with the pin, and the neighbors, reset by
       the same pin, abandon the transfer. Buffered beats, commands and
       status words are dropped. The gearboxes restart empty while the
       parser restarts with 64 credits
   * - the alarm rises while a beat is offered
     - a beat accepted up to edge N+2 is kept, and from N+3 none is accepted

Sensor views
------------

``scripts/sensor_views.py`` writes the LEF, the Liberty views at SS, TT and
FF, and the GDS abstract from figures given once in the script. The macro is
24 by 18 um, class block, and is placed R0. Signal pins are M5 rectangles of
0.024 by 0.256 um on the M5 track 0.060 um from the west edge, with centers
on M6 tracks, and are reached by M6 from the west. The macro must be placed
with its origin on a multiple of 0.048 um in x and 0.064 um in y, so that the
pins sit on the routing grid.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - center y (um)
   * - ``trim[3]`` to ``trim[0]``
     - in
     - 12.816 to 11.280, step 0.512
   * - ``clk``
     - in
     - 10.768
   * - ``alarm``
     - out
     - 10.256
   * - ``temp[9]`` to ``temp[0]``
     - out
     - 9.744 to 5.136, step 0.512

``VDDQ`` and ``VSSQ`` are nine M6 stripes of 0.544 um, alternating on a 2 um
pitch from ``VDDQ`` at the bottom, from x = 0.6 um to the east edge, for the
top grid to drop on. M1 to M4 are obstructed over the whole body, and M5 over
the whole body except a window around each pin.

Every corner has the same figures, because the analog team gives them once:
95 ps clock to output on ``temp`` and ``alarm``, 45 ps setup and 15 ps hold
on ``trim``, 2 fF on every signal pin, and 1.5 mW from ``VDDQ`` as leakage
power. The output slew of 30 ps and the 20 fF load limit are not given by the
analog team and are assumed. The corners take the operating conditions of
the ASAP7 libraries (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), and
``VDDQ`` is at the corner's voltage.
