Parser
======

The parser partition ``rxe_parser`` holds two identical port pipelines, the
connection state banks they share, the payload streams with their gearbox
credits, and the configuration forwarding. Every connection has one 64-bit
row in the banks. The row holds the decoded fields of the header in
progress, so a header split at any byte between bursts of its connection is
resumed from the row, and no header bytes are stored.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - function
   * - ``rxe_parser_input``
     - 2
     - pin registers of ``rxN_``, a two-slot queue behind them, a
       registered ``rxN_ready``, the kind of each queued beat, and the order
       rules between the ports
   * - ``rxe_parser_port``
     - 2
     - lookup and fill, the beat register, the context cache of four
       entries with LRU, the write-back buffer of two slots, the pass stages
       and the digest checks
   * - ``rxe_parser_frame``
     - 4 per port
     - the framing of one pass from the state of one cache entry: section
       lengths, header field checks, the next state and the output beat of
       the pass
   * - ``rxe_parser_header_plan``
     - 1 per port
     - the extent of a header pass and the bytes it covers
   * - ``rxe_parser_crc_group``
     - 8 per port
     - the CRC32C remainder of eight bytes of a pass
   * - ``rxe_parser_crc_advance``
     - 1 per port
     - the power of x for the CRC byte count of a pass
   * - ``rxe_parser_crc_columns``
     - 8 per port
     - four columns each of the 32x32 matrix of that power
   * - ``rxe_parser_row_pack``, ``rxe_parser_row_unpack``
     - 4 and 1 per port
     - the row layout given under Connection state, packed for every entry
   * - ``rxe_parser_banks``
     - 1
     - four ``rxe_sram_256x64``, the clear sweep and the bank arbitration
   * - ``rxe_parser_output``
     - 1
     - a two-beat queue per port, the credits, the slice grant and the
       ``pdN_`` registers
   * - ``rxe_parser_config``
     - 1
     - one held request per port, the ``cfg_`` registers and the
       ``cfg_event0`` and ``cfg_event1`` registers

Clock gates (``rxe_clock_gate``, test enable on ``scan_en``) enable the pin
registers, the input slots, the header alignment register, the pass stage
data registers, the cache entries, the output queue slots and the ``pdN_``
data registers.

The pin reset is registered once for each unit, and every register but the
port registers (``rxN_ready``, ``pdN_valid``, ``cfg_valid``, ``cfg_event0``
and ``cfg_event1``) takes the registered reset, so that the reset trees start
at a register. The port registers take ``rst_n`` itself, so no port acts while
the logic behind it is in reset.

Pipeline
--------

A beat moves from the input queue to the beat register when its connection
hits the cache. The beat register holds the beat until its last pass, and
each pass goes down the pass stages on its own. A payload beat of one
section takes one pass. A beat takes one more pass for every section
boundary in it, so any number of PDU boundaries in one beat is handled, at
the cost of one cycle for each extra pass and four for a header pass.
Registers that feed wide selects or many loads are held in several copies
that load together: the start of the pass for the byte shifters, the beat
buffer pointer, the entry select of the pass results, the read pointer of
the input queue, the entry select in D2, and the stage K flags from which
each later stage forms its own copy of the advance.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - work
   * - P
     - pin registers
     - none, the beat moves into an input slot
   * - I
     - input slots
     - byte count check and kind of the beat
   * - L
     - queue head
     - order marks, tag compare of both slots, fill from the other port, a
       write-back slot or a bank
   * - F
     - beat register
     - framing of one pass in every cache entry at once, the results of
       the beat's entry selected, entry state written at the end of the
       cycle, bytes of the pass shifted to byte 0, CRC byte count and byte
       mask of the pass, and the header field checks one cycle ahead of a
       header pass
   * - D1
     - pass record, pass bytes, byte mask, CRC byte count
     - CRC bytes masked, eight group remainders, power of x for the byte
       count, offset beat field
   * - W
     - group remainders, power, pass bytes
     - window remainder summed from the groups, matrix of the power
   * - D2
     - window remainder, matrix, pass bytes
     - running CRC32C, entry CRC written at the end of the cycle, digest
       bytes folded in
   * - K
     - check value, pass bytes
     - header and data digest checks, kills, verdict, counter events, beat
       into the output queue
   * - Q
     - output queue
     - credit check and slice grant
   * - O
     - ``pdN_`` registers
     - the stream port

The beat register has two data buffers. The head beat is copied into the
spare one while it waits, so moving a beat into F only turns the pointer.
The pass stages advance together. They hold while the port's output queue
or its configuration request register is full, and both conditions are
registered. The running CRC closes in one cycle. D1 forms the remainders of
the eight groups of pass bytes, left-aligned in a 64-byte window and
multiplied by x to the power -512, and W sums them and forms the 32x32 matrix
of x to the power 8n for a pass of n CRC bytes. The product is linear, so D2
multiplies the running value and the window remainder by the matrix apart and
adds the two products, and the loop is the entry select and one AND-XOR
level.

A header pass takes four cycles in F: one for the shift of its bytes, one for
the alignment and the plan of the pass, one for the header field checks and
the end of the pass, and one for the decode. The entry fields that the early
cycles use change only with the beat's own passes, so they are held from the
first cycle. Every other pass takes one cycle.

Connection state
----------------

The row is written by a write-back and read by a fill. The cache entry holds
the same fields unpacked. ``count`` is the number of PDU bytes left after the
header in the data phase, data digest included, and the low 16 bits of PLEN
received so far in the header phase. A header of another type has no TTAG,
so it keeps PLEN bits 23:16 received so far in the TTAG field. ``crc`` is the
running CRC32C register while its bytes arrive. After the last byte it holds
the final CRC XOR the received digest bytes, so a digest matches when it
reads zero. ``position`` is the next header byte. A cleared row reads as a
closed connection, and a connection in error is closed.

A PDU of another type may be up to 2^32 - 1 bytes long, so a skip can be
longer than ``count`` holds. In the skip phase the bytes left are
32,768 x ``count_high`` + ``count``. A skip of a PDU whose PLEN is 65,536 or
more starts with bit 15 of ``count`` set and ``count_high`` equal to
(PLEN - 32,776) / 32,768, rounded down. While ``count_high`` is not 0, a pass
that clears bit 15 of ``count`` sets it again and takes 1 from
``count_high``. ``count`` then stays at 32,768 or more while ``count_high``
is not 0, so every pass covers the rest of its beat, and the section
compares and the subtraction in F stay 16 bits wide. A shorter skip has
``count_high`` at 0.

.. list-table:: Data phase
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 0
   * - 61:59
     - 1 without a data digest, 2 with one
   * - 58
     - header digest enable
   * - 57:26
     - ``crc`` of the data
   * - 25:10
     - ``count``
   * - 9:0
     - TTAG bits 9:0

.. list-table:: Skip phase (other PDU types and PDUs with a bad TTAG)
   :header-rows: 1

   * - bits
     - field
   * - 63:62
     - 0
   * - 61:59
     - 3 without a data digest, 4 with one
   * - 58
     - header digest enable
   * - 42:26
     - ``count_high``
   * - 25:10
     - ``count``

.. list-table:: Header phase
   :header-rows: 1

   * - form
     - code
     - fields
   * - H2CData with a header digest, ``position`` 12 to 27
     - bit 63 = 1
     - 62:59 ``position`` - 12, 58 data digest enable, 57:26 ``crc`` of
       bytes 0 to 23, 25:10 ``count``, 9:0 TTAG bits 9:0
   * - H2CData with a header digest, ``position`` 0 to 11
     - bits 63:62 = 1
     - 61:58 ``position``, 57:26 ``crc`` of bytes 0 to 23, 25:10 ``count``,
       9 data digest enable, 7:0 TTAG bits 7:0
   * - H2CData without a header digest
     - bits 63:59 = 5
     - 57:53 ``position``, 52 data digest enable, 51 bad TTAG, 25:10
       ``count``, 9:0 TTAG bits 9:0
   * - H2CData with a header digest and a bad TTAG
     - bits 63:59 = 6
     - 58 = 1, 57:26 ``crc`` of bytes 0 to 23, 25:10 ``count``, 5 data
       digest enable, 4:0 ``position``
   * - other type
     - bits 63:59 = 7
     - 58 header digest enable, 57:53 ``position``, 52 data digest enable,
       25:10 ``count``, 7:0 PLEN bits 23:16

The closed state is the all-zero row, and bits not named are 0. The fourth
header form keeps no TTAG, because its PDU is skipped, and needs no flag,
because the code marks it.

Passes
------

A pass covers one section of one PDU, or one control request. The pass
kinds and their output beats are in the table. Every pass sends at most one
beat.

.. list-table::
   :header-rows: 1

   * - pass
     - bytes
     - output beat
   * - header
     - from ``position`` to the end of the header or the beat (8 bytes for
       other types, 24 or 28 for H2CData)
     - offset beat when the pass covers any of bytes 12 to 15 of a
       header with a good TTAG and no error, abort when a rule check or the
       header digest fails and an earlier pass sent any of bytes 12 to 15
   * - data
     - data bytes, up to the end of the data or of the beat
     - payload beat, left-aligned
   * - digest
     - data digest bytes, or none without a data digest
     - verdict beat when the digest is complete (digest error when it does
       not match)
   * - skip
     - bytes of a skipped PDU
     - none
   * - closed
     - the rest of the beat
     - none; the beat counts in ``CLOSED_BEATS`` when it is its first pass
   * - connection control
     - none
     - abort when the connection is in its data phase, or in a header with
       a good TTAG of which an earlier pass sent any of bytes 12 to 15
   * - configuration
     - none
     - the request into the port's configuration register

A header rule other than the digest is checked in F as its bytes arrive, and
a failure closes the connection in that pass. The header digest is checked
in K, four cycles later. Passes of the same connection that F has made in
the meantime are marked dead, up to the first connection control pass among
them, and the connection is closed unless such a pass is in flight. A dead
pass writes no state and sends no beat, and it counts in ``CLOSED_BEATS``
when it is the first pass of its beat. A bad TTAG is reported in
``BAD_TTAGS`` only when the header digest matched.

Counter events leave K, which handles one pass a cycle, so each port reports
each kind at most once a cycle. ``BAD_BEATS`` is reported at the queue head,
where the beat is dropped.

Fill and write-back
-------------------

The state pipeline follows the rules of the parser state pipeline in
Protocol models, with these differences of the RTL:

* The lookup stage is a two-slot queue behind the pin registers. A beat is
  marked behind against each slot of the other port's queue that holds a
  beat of its connection when it enters the queue, unless that beat is
  marked behind this one. A beat of port 1 is also marked against a beat of
  its connection that port 0 moves into its queue in the same cycle, and a
  beat of port 0 against such a beat of port 1 only when it is behind that
  one.
  The marks are formed in the cycle after the beat enters, from its own slot
  and the other port's slots, which by then hold any beat that port moved in
  during the same cycle. A slot generation bit tells the older beat from a
  newer one in the same slot, so the mark clears when that beat leaves.
* The pin registers take every beat that ``rxN_ready`` admits, and ready is
  high only when the beat already in them moves into the queue in that
  cycle. A beat waits in the pin registers while its queue is full, and
  ``rxN_ready`` does not depend on the other port. A beat of the same
  connection that the other port takes meanwhile is younger. It enters its
  queue marked behind the waiting beat, and the mark moves to the slot that
  the waiting beat enters, so it clears when that beat leaves for F. Port 1
  also marks a beat behind one of its connection that port 0 took in the
  same cycle and that cannot enter its queue at once. Beats of other
  connections pass the waiting beat on the other port.
* The state stage is F, and a connection's entry counts as in use while its
  beat is in F or any of its passes is in D1, W, D2 or K. Rule 5 waits for
  all of them.
* A forward takes its copy in one cycle and writes the entry and evicts the
  victim in the next. A bank read reserves its victim at the grant, evicts
  it when the data arrives two cycles later and writes the entry then. The
  state in flight holds off a forward to the other port.
* The victim is chosen among entries not in use and not matching a miss of
  the other port in its search cycle, invalid entries first, then the least
  recently used. A miss waits for a free write-back slot even when it takes
  its state from the own buffer.
* An install writes the victim into a write-back slot that is free in the
  register state of that cycle. A miss starts only while a slot is free, and
  no other install of the port comes before its own, so such a slot always
  exists.

A hit moves the beat to F in the cycle after the state is written. A miss
served by the bank takes five cycles from the head to F, and one served by
a forward takes four.

Banks
-----

``conn[1:0]`` selects the bank and ``conn[9:2]`` the row. Each bank takes one
access a cycle, granted in this order: the clear sweep, a write-back, the
read of port 0, the read of port 1. When write-backs of both ports want one
bank, the port that lost the previous such contest at that bank goes first,
otherwise port 0. The grant drives registers in front of the macro, so the
access takes place in the cycle after the grant and the read data is used in
the cycle after that, when the macro's output is valid.

After reset the sweep writes zero to rows 0 to 255 of all four banks in 256
cycles. It starts a cycle after the reset is released, because the banks take
the registered reset. The ready registers of ``rx0_`` and ``rx1_`` load 1 at
the edge at which the sweep grants its last row, the one before the first
transfer that the interface gives under Reset, and a beat accepted at the
next edge reaches the banks several cycles later.

Streams and credits
-------------------

Each port's beats enter a two-beat queue in front of its ``pdN_`` registers.
The parser starts with 64 credits for each gearbox. A beat issues when its
gearbox has a credit, and it takes one. A registered ``crd_return`` pulse
gives one back. When the heads of both queues name one slice, one of them
issues, alternating between the ports on each such conflict. Offset and
verdict beats take credits as payload beats do.

A beat that enters a queue is marked behind each slot of the other queue
that holds a beat of its connection in that cycle, and a queue head waits
while any of its marks is set. A mark clears when its slot issues. A
connection's state moves to the other port only once its beats have left F,
D1, W, D2 and K, so a beat of the other queue that matches is always older,
and the two queues issue a connection's beats in the order of acceptance.
Marks point only from a newer beat to an older one, so the waits never form
a cycle.

Load marks
----------

The top sends ``load_mark`` with ``load_slice`` in the cycle after a load's
beat B was accepted at its pins, and the parser answers with ``load_fence``
once every beat that either port accepted before that beat B has left on
``pdN`` or left the port without an output beat.

Each port numbers its beats, five bits wide, as they reach its pin register
(``arrived``), and a beat's number goes with it through the input slots
(the pop count gives the head's number), the beat register, stages D1, W,
D2 and K, and the output queue. Every pass of a beat carries its number, and
the stages keep their order, so the oldest beat in a port is the first valid
one from the output queue's head back to K, D2, W, D1 and the beat register,
or the head of the input slots.

A mark records ``arrived`` of both ports, taken straight from the pin, in a
queue of four. The oldest mark is kept in a register of its own. While it
waits, a queue head numbered at or past it does not issue if it names the
mark's slice, and no such head issues while two or more marks wait. A port
is done when its oldest beat is numbered at or past the mark, and the mark
leaves once both ports are done. ``load_fence`` is high for one cycle after
that, in a cycle in which no beat for the mark's slice leaves. The done flags
are cleared by the edge at which a mark leaves, so the next mark is judged on
its own numbers.

A beat that leaves no output beat (a configuration request, a PDU of another
type, a beat of a closed connection or a bad beat) can leave while an older
beat still waits in the output queue, so the numbers in a port can span more
than the ten beats that it holds. Each port's ``rx_ready`` falls while its
numbers span 12 or more. The span is registered and the ready follows it by
a cycle, and a beat reaches ``arrived`` two cycles after its transfer, so
the span never reaches 16 and the five-bit compares hold.

Configuration
-------------

A ``CONN_CTRL`` write is a beat of the connection in ``rx_conn``. It takes
the lookup path and is applied in F, so a payload beat of that port accepted
in the next cycle frames with the new state. Other requests pass F and K in
stream order and wait in the port's request register for ``cfg_``, which
takes the two ports round-robin. A request enters the ``cfg_`` registers
only while they are empty, so ``cfg_ready`` drives ``cfg_valid`` alone and
the port passes at most one request every two cycles.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both ports access one bank
     - one access a cycle in the bank order; the other waits in its search
       or write-back slot
   * - both ports want one connection
     - the older beat by acceptance goes first; the newer one waits behind
       it, then misses and takes the state from the other port's cache or
       write-back slot once the older beats and passes have left
   * - ``CONN_CTRL`` write during a PDU
     - applied between the passes of its neighbours in stream order; abort
       verdict for a PDU in its data phase or with offset beats sent; a
       header digest failure still in flight withdraws that abort and
       leaves the new state in force
   * - ``CONN_CTRL`` write and payload of its connection accepted on both
       ports in one cycle
     - port 0 goes first
   * - stall
     - ``stall`` is registered, and the registered value holds both ready
       outputs low from the next edge; the pipeline keeps running
   * - reset during traffic
     - every register and the queues clear, the banks are swept, credits
       return to 64, every connection is closed and the beats in flight are
       lost; no ``pdN_valid`` or ``cfg_valid`` is high until a new beat
       passes
