Slice
=====

``rxe_slice`` takes the gearbox stream of its slice, keeps the state of 256
command slots and writes the data of each command, with a protection field
after every block, through its own AXI4 write master. It is hardened once and
placed four times, so it has no parameter that the top can set and it does
not know its own index. The top fills in bits 57:56 of its status words. The
data path is ``rxe_pkg::SLICE_BYTES`` bytes wide (16 to 32), and the AXI data
path is 256 bits at every width.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``rxe_slice_input``
     - pin register, input register and one skid entry, so ``in_ready``
       comes from a register
   * - ``rxe_slice_command``
     - command port register, pairing of beats A and B, load operations and
       lone beats B
   * - ``rxe_slice_context``
     - lookup register, fence matching, the wait for an ending slot, tags
       of the two cache entries, miss sequence, the four SRAMs and the clear
       sweep
   * - ``rxe_slice_block``
     - per-beat checks, block split, running offsets, destination address,
       reference tag, command end, reject words and the words of lone beats B
   * - ``rxe_slice_guard``
     - block rotator, data-only CRCs, zero-byte matrix, guard update and
       protection field
   * - ``rxe_slice_crc16``, ``rxe_slice_crc_matrix``
     - fixed XOR trees of the T10 CRC16 (0x8BB7, initial value 0)
   * - ``rxe_slice_insert``
     - insertion of the protection field after the last byte of a block
   * - ``rxe_slice_dest``
     - destination rotator, park registers and the tail of a beat that
       fills more than one AXI beat
   * - ``rxe_slice_axi``
     - W buffer, burst forming, burst queue, AW and W pin registers with
       their skid entries, burst lengths, B tracking, completion markers and
       the ``ending`` bits
   * - ``rxe_slice_status``
     - status queue of four words, the ``sts_`` pin register and its skid
       entry

Pipeline
--------

Every beat and every command load is an operation that passes the stages in
the table in order. The stages from block to destination move together on
one enable. It is low while the destination stage drains a tail, while the W
buffer or the burst queue has no room for a beat, and while a reject word
waits for the status queue. The lookup stage also holds its operation during
a miss, and the block stage then receives empty cycles.

.. list-table::
   :header-rows: 1

   * - stage
     - module
     - work
     - state kept per cache entry
   * - input
     - ``rxe_slice_input``
     - registers ``in_`` at the pin, then in the input register with one
       skid entry
     -
   * - lookup
     - ``rxe_slice_context``
     - compares the slot with both tags, runs the miss sequence, reads the
       slot's write-error bit
     - tag
   * - block
     - ``rxe_slice_block``
     - checks the command and connection, splits the beat at the block end,
       compares DATAO, updates the offsets and the address, ends commands
     - command state, offset in block, data offset, sticky bits, PDU open
   * - rotate
     - ``rxe_slice_guard``
     - right-aligns the bytes of the old block and of the new block
     -
   * - data CRC
     - ``rxe_slice_guard``
     - CRC16 of both parts from 0, zero-byte matrix for the old part's length
     -
   * - guard
     - ``rxe_slice_guard``
     - advances the running guard over the old part and adds its data CRC,
       builds the protection field
     - guard
   * - insert
     - ``rxe_slice_insert``
     - places the protection field after the old part
     -
   * - destination
     - ``rxe_slice_dest``
     - rotates the bytes to their address lane, merges them with the park
       register, pushes every completed AXI beat
     - park word

An operation reaches the destination stage eight cycles after ``in_``
accepts it. Each piece of state is read and written in one stage, so
back-to-back beats of one slot need no bypass. The guard update is the one-cycle loop of
the slice. It is built as an AND and a 16-input XOR per bit, because the
data CRC and the 16x16 matrix for the old part's byte count are registered
a stage earlier. Leading zero bytes leave a CRC from 0 unchanged, so a part
that is right-aligned in the beat gives the CRC of its own bytes.

A beat carries at most ``SLICE_BYTES`` + 8 bytes after insertion, and its
first byte lands on the lane of its address. When the bytes reach past a
second AXI beat, or a command ends with a partial beat left over, the rest
goes to the tail register and the pipeline holds for one or two cycles while
it is pushed. At 32 bytes and 512-byte blocks this costs one cycle in 65,
which matches the 8 bytes that each block adds.

Command state
-------------

The command state SRAM (256x128) holds one row per slot. The address and the
reference tag are running values, those of the next destination byte and of
the next block.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:0
     - next destination address
   * - 79:48
     - next reference tag
   * - 95:80
     - application tag
   * - 111:96
     - blocks left
   * - 112
     - block size, 0 for 512 and 1 for 4,096 bytes
   * - 113
     - guard enable
   * - 114
     - reference tag enable
   * - 115
     - application tag enable
   * - 125:116
     - connection ID
   * - 126
     - loaded
   * - 127
     - 0

Slot word
---------

The slot word SRAM (256x64) holds the running values of the slot's command.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - running guard of the current block
   * - 27:16
     - offset in the current block
   * - 59:28
     - running data offset
   * - 60
     - a digest-error verdict was seen
   * - 61
     - an abort verdict was seen
   * - 62
     - a PDU taken for the command is open
   * - 63
     - 0

Blocks written, in the completion word, is the running data offset divided
by the block size. Every such block has its data and protection field
written before the completion, because a command that ends early writes its
unfinished beat (see below). The destination lane of the next byte is bits
4:0 of the next destination address. The unfinished beat is the command's first beat
while the data offset is at most that lane, and its first written lane is
then the lane minus the data offset.

Park word
---------

The park word is the unfinished destination AXI beat of a slot, 256 bits
held in two 256x128 SRAMs at the slot's row. Bits 127:0 (lanes 0 to 15) are
in the first and bits 255:128 (lanes 16 to 31) in the second. Lane N is the
byte at address bits 4:0 = N. The lanes from the first written lane up to
the lane of the next destination byte hold data, and the other lanes are
never written to the host, because the strobes leave them out. A command
load therefore leaves the park word as it is. Every AXI beat of a command is
written exactly once, when it is complete or when the command's last byte
is in it, so a slot switch never writes a partial beat.

Slot context cache
------------------

Two entries hold the state of two slots in registers. A lookup that hits
moves on with its entry. On a miss the lookup stage holds its operation and
runs the miss sequence:

#. The victim is a free entry, else the entry not used by the last
   operation that left the lookup stage.
#. The sequence waits until no operation of the victim is in the stages from
   block to destination, and no tail of it is left.
#. The victim's command state, slot word and park word are written to its
   rows in one cycle, if the entry holds a slot.
#. The rows of the new slot are read in the next cycle, and the read data
   is written into the entry in the cycle after that, the only cycle in
   which it is used.

A miss costs the drain of the victim and three cycles. Two slots that
alternate beat by beat both stay resident and cost nothing. The SRAMs are
single-port, and only the clear sweep and the miss sequence use them, so no
access ever has to wait for another.

Write master
------------

Completed beats enter a W buffer of 20 beats. A burst is formed from
consecutive beat addresses of one slot and holds at most 16 beats. It is
closed after its 16th beat, after the last beat of a 4 KB page, after the
last beat of a command, before a beat of another slot or address, and after
four cycles in which no beat is pushed. The last rule keeps bursts whole at
16 bytes a beat, where a beat is pushed every other cycle, and it still
sends a burst whose slot has stopped. Closed bursts and completion
markers wait in order in a burst queue of four entries.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - AWSIZE, AWBURST
     - 5, INCR
   * - beats per burst
     - 1 to 16, never across a 4 KB boundary
   * - AW and W
     - the first W beat of a burst is raised at the earliest in the cycle
       after its AW is raised
   * - bursts issued from the queue
     - at most 16 without a B response seen, and 8 whose last W beat has not
       left the W buffer
   * - B
     - taken in order, ``bready`` high from the end of the clear sweep
   * - W buffer
     - 20 beats of 256 data and 32 strobe bits

The buffer depth follows from the AW latency. A burst of 16 beats is closed
in the cycle of its last push, its AW is raised two cycles later at the
earliest, and its first W beat two cycles after that. While it drains, the
next burst fills, so the buffer holds the open burst and about four beats
more.

Every slice output is a register or a constant, and ``axi_awready``,
``axi_wready`` and ``sts_ready`` reach only the clock gate enables of their
pin register and of a one-beat skid entry beside it. The issue logic sees
registers alone. It issues a beat only while the skid entry is empty, and
the beat goes to the pins if they are free in that cycle, else to the skid
entry, which moves to the pins at the next handshake. The skid entries of
AW and W do not move while ``stall`` is high. A burst is released to the W
channel in the cycle after its AW enters the pin register, and its AW
handshake is counted from registered copies of ``axi_awvalid`` and
``axi_awready`` one cycle later.

The issue logic checks both counts against registers that lag the pins. It
issues while fewer than 14 bursts have their handshake counted and no B
response seen, which leaves room for the burst in the pin register, the one
in the handshake copy and the one it issues. It issues while fewer than 7
bursts have been released to the W channel without their last beat leaving
the buffer, which leaves room for the burst being released in that cycle
and the one it issues. The W pin register and its skid entry can hold the
last beats of two more bursts, so the fabric sees up to 16 bursts with AW
raised or transferred and no B response, and up to 10 of them with W beats
still to transfer.

A completion marker enters the queue behind the command's last burst and
takes the number of bursts issued before it. It posts its completion word
when the B responses of all those bursts are in. A BRESP other than OKAY
sets the write-error bit of the burst's slot. The lookup stage reads that
bit, and the next beat of the slot ends the command with ``WRITE_ERROR``.
A completion of a slot whose bit is set carries ``WRITE_ERROR``, and the
bit is cleared by the completion and by a command load into the slot.

A command load marks every burst of its slot that is still on its way as
stale, and the B response of a stale burst sets no write-error bit. The
write errors of a replaced command therefore never reach a later command of
the slot, however many loads follow. The mark is set in the cycle in which
the load leaves the lookup stage, and it is held in these places:

.. list-table::
   :header-rows: 1

   * - holder
     - stale bits
     - set by a load of
   * - rotate, data CRC, guard, insert and destination stages, tail
       register
     - 1 each
     - the same cache entry
   * - open burst
     - 1
     - the same slot
   * - burst queue
     - 1 per entry
     - the same slot
   * - AW pin register, its skid entry and the handshake copy
     - 1 each
     - the same slot
   * - bursts awaiting B
     - 1 per entry (16)
     - the same slot
   * - B response being charged
     - 1
     - the same slot

A beat in the block stage is never stale, because it was looked up after
every load that came before it. An entry holds one slot while any of its
operations is in the stages from block to destination, so the entry stands
for the slot there. A beat extends the open burst only when both are stale
or neither is, so a burst never mixes beats of the slot's command with beats
of a replaced one. Completion markers carry no stale bit. A command that has
ended is never replaced, because a load waits until its completion marker
has been picked (see Command order), so every marker belongs to the command
that the slot holds.

Status
------

Completion words of the write master and the words of the block stage
share a status queue of four words, with the completions first. The block
stage posts reject words and the ``COMMAND_ERROR`` word of a lone beat B
for an idle slot. Each source holds one word until the queue takes it, so a
blocked status port stops the write master's completions, then the block
stage, and through the pipeline enable it holds ``in_ready`` low. No word
is lost.

Checks and command end
----------------------

The block stage checks every beat and every lone beat B against the
command of its slot. A PDU is judged once, at its first offset beat, which
is the offset beat that carries header byte 12 (data bit 32 set). The PDU
is taken if the slot then holds a loaded command of the PDU's connection,
and the slot's PDU-open bit marks it until its verdict. Every other PDU is
rejected. A connection has at most one PDU in flight, so a slot holds at
most one taken PDU, and it has the slot's connection.

.. list-table::
   :header-rows: 1

   * - slot state
     - operation
     - result
   * - loaded, connection equal, no PDU open
     - first offset beat
     - opens the PDU, and is then checked as in the next row
   * - loaded, connection equal, PDU open
     - offset
     - a present DATAO byte that differs from the data offset ends the
       command with ``OFFSET_ERROR``
   * - loaded, connection equal, PDU open
     - payload
     - bytes are taken up to the end of the last block, and bytes beyond it
       end the command with ``LENGTH_ERROR``
   * - loaded, connection equal, PDU open
     - verdict
     - closes the PDU and is ORed into the sticky bits, an abort ends the
       command with ``ABORTED``, and the command completes when no block is
       left
   * - loaded, write-error bit set
     - any beat of the open PDU, or a first offset beat of the slot's
       connection
     - the command ends with ``WRITE_ERROR`` and the beat is dropped
   * - ended, PDU open, connection equal
     - any beat
     - dropped without a word, and a verdict closes the PDU
   * - every other state
     - offset, payload
     - dropped, because the PDU is rejected
   * - every other state
     - verdict
     - reject word with the beat's connection, ``CONN_MISMATCH`` if the slot
       holds a loaded command of another connection, else ``SLOT_IDLE``
   * - loaded
     - lone beat B
     - the command ends with ``COMMAND_ERROR``
   * - not loaded
     - lone beat B
     - ``COMMAND_ERROR`` completion word with the slot and connection of
       beat B and 0 blocks

A rejected PDU changes nothing in the slot, and its verdict posts exactly
one reject word. A load clears the PDU-open bit, so a PDU that is open when
its slot is loaded again is rejected from then on, whatever the new
command's connection, and its remaining payload is not written. This holds
for the open PDU of a replaced command and for that of a command that had
already ended. A PDU whose first offset beat found the slot idle, or held
by another connection, stays rejected when a command of its own connection
is loaded before its verdict, and that verdict posts ``SLOT_IDLE``. A
command that ends is no longer loaded, and its completion marker follows
its last burst. The code of a normal
completion is ``DIGEST_ERROR`` if a digest-error verdict was seen, else
``GOOD``.

A command that ends with ``ABORTED`` or a code above it still writes every
byte that it has accepted. The operation that ends it pushes the slot's
unfinished AXI beat, with strobes up to the lane of the next destination
byte, if the command has written data and that lane is not 0. The beat
closes its burst, and the completion marker follows it.

Command order
-------------

Every beat B is matched with a fence beat (``in_kind`` 3) that the gearbox
of the slice places behind the payload that the input ports accepted before
the beat B (see the top level's Fences and Load marks). The lookup stage takes a command operation
only together with its fence beat, which goes no further, and a fence beat
at the head of the input waits for its operation. Both streams are in
order, so the n-th command operation of a slice always meets its n-th fence,
and beats keep their order against commands however long the AXI or status
ports hold the slice.

A command operation also waits in the lookup stage while its slot is
ending. The ``ending`` bit of a slot is set when the block stage ends the
slot's command and cleared when the write master picks that command's
completion marker. A slot has at most one such marker, because a second end
needs a new load, which waits for the first. The operation moves on only
when the register ``load_clear`` is set, which is formed a cycle ahead from
the slot's ``ending`` bit and from the block stage holding no operation of
the slot's entry, and is clear in the cycle after an operation enters the
lookup stage. A command operation therefore spends at least two cycles in
the lookup stage.

The wait of a beat B bounds the time for which ``cmd_ready`` can be low.
The gearbox holds at most 67 entries ahead of a fence (64 rows and
steering registers, which the parser's credits cover, the head queue and
the packing stage), and an entry becomes at most three beats, so at most
205 beats are ahead of it, with the input stage and the lookup register.
A beat costs at most 12 cycles in the lookup stage when every beat misses
(detection, a victim drain of seven stages, write, read, capture and the
move) and 2 more in the destination stage for a tail, so the beats ahead
take at most 2,870 cycles. The fence's path, the parser's latency, the skid
and the credit return add about 30 cycles. The fence also waits for the
beats of every slice that the parser accepted before the beat B, which wait
only while their own slice is held. With H the cycles in which any slice is
held by its AXI ports, its status port or the alarm, and R the B response
latency of the bursts that an ending slot waits for, ``cmd_ready`` is low
for at most 2,900 + H + R cycles at a time.

Collisions
----------

Command load into a slot with traffic.
   The load is an operation of the lookup stage, ordered with the beats by
   its fence beat (see Command order). Beats ahead of the fence go ahead of
   the load, and later beats follow it. Beats ahead of it belong to the old
   command, and the new command takes the payload of the PDUs whose first
   offset beat comes behind the load. A running old command gets no
   completion, and its unfinished beat is never written.

Command load into a slot whose completion is pending.
   The old command has ended in the block stage, and its completion marker
   waits for B responses or for room in the status queue. The load waits in
   the lookup stage until the marker has been picked, so the old command
   completes with its own code and write errors before the load clears the
   slot's write-error bit.

Command load into a resident slot.
   The load hits its entry and overwrites the command state and slot word in
   the block stage and the guard in the guard stage. No copy of the old
   command is left in the cache, so none can be written back.

Command load into a slot that is not resident.
   The miss sequence brings the slot into an entry first, and the load then
   overwrites it. The load never writes an SRAM row directly.

Load racing a write-back.
   A write-back happens only in the miss sequence, while the lookup stage
   holds the operation that missed, and only after every operation of the
   victim has left the pipeline. A load reaches a slot only through the
   lookup stage, so it comes either before the write-back, and its command
   is the one written back, or after the read that follows, and it
   overwrites the entry. The newer command always wins.

Slot switch at any offset.
   The guard, the offsets and the unfinished beat stay with the slot's
   entry or rows, so a switch inside a block or inside an AXI beat changes
   nothing in the data. The first and last beats of a command are the only
   partial beats.

Alarm against a valid already raised.
   ``stall`` is registered at the input. From the next edge the AW and W
   registers take no new transfer, and a valid that is already high stays
   with its payload until its handshake. Burst forming, B responses,
   commands and status words go on. The pipeline fills up and then holds
   ``in_ready`` low.

Reset during a burst.
   ``rst_n`` is registered at its pin like every other port, so the slice
   enters and leaves reset one cycle after its port. Every valid register is
   then cleared, and ``awvalid``, ``wvalid``, ``bready``, ``in_ready``,
   ``cmd_ready`` and ``sts_valid`` stay low through the reset and the
   256-cycle clear sweep. The open burst is abandoned,
   which the fabric sees through its own reset on the same pin. The sweep
   writes zero to every row of the four SRAMs and the cache entries start
   empty, so every slot is idle. The first transfer can take place in the
   cycle after the sweep.
