Hagenia-RXE interface
=====================

Hagenia-RXE receives in-order TCP payload from the offload engine on two
512-bit streams, frames NVMe/TCP PDUs, checks their digests and writes
H2CData payload to host memory through four AXI4 write masters, with a T10
protection field inserted after every logical block. This document gives
what is seen at the ports and in the registers, fully enough to verify the
block from. The plan and its derivations are in the Hagenia-RXE
specification.

All ports are synchronous to the rising edge of ``clk``. A transfer on a
valid/ready port takes place on a rising edge at which both ``valid`` and
``ready`` are high. A source never lowers ``valid`` or changes the payload
before the transfer, and ``ready`` may depend on ``valid``. Byte 0 of every
data bus is bits 7:0, and a stream's byte 0 is the first byte in stream
order. Multi-byte fields of the NVMe/TCP headers are little-endian, as the
NVMe/TCP transport defines them, and the fields of the protection
information are big-endian, as T10 defines them.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 714 ps in mode func, 5 ns in mode shift
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low; also ARESETn of the AXI ports and the
       reset of the offload-engine interface
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in mode func
   * - ``scan_in``
     - in
     - 48
     - scan chain inputs (0 to 7 top, 8 to 15 parser, 16 to 47 slices 0 to 3,
       eight each)
   * - ``scan_out``
     - out
     - 48
     - scan chain outputs, numbered as ``scan_in``
   * - ``rx0_valid``, ``rx1_valid``
     - in
     - 1
     - input beat valid
   * - ``rx0_ready``, ``rx1_ready``
     - out
     - 1
     - input beat accepted
   * - ``rx0_data``, ``rx1_data``
     - in
     - 512
     - payload bytes, left-aligned
   * - ``rx0_bytes``, ``rx1_bytes``
     - in
     - 7
     - number of valid bytes, 1 to 64
   * - ``rx0_conn``, ``rx1_conn``
     - in
     - 10
     - connection ID of the beat
   * - ``rx0_cfg``, ``rx1_cfg``
     - in
     - 1
     - the beat is a configuration request, not payload
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - command beat handshake
   * - ``cmd_data``
     - in
     - 128
     - command beat
   * - ``sts_valid``, ``sts_ready``
     - out, in
     - 1
     - status word handshake
   * - ``sts_data``
     - out
     - 64
     - status word
   * - ``axiN_awvalid``, ``axiN_awready``
     - out, in
     - 1
     - write address handshake, N = 0 to 3 (slice N)
   * - ``axiN_awaddr``
     - out
     - 48
     - burst start address
   * - ``axiN_awlen``
     - out
     - 8
     - beats in the burst, minus one
   * - ``axiN_awsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``axiN_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axiN_wvalid``, ``axiN_wready``
     - out, in
     - 1
     - write data handshake
   * - ``axiN_wdata``
     - out
     - 256
     - write data
   * - ``axiN_wstrb``
     - out
     - 32
     - byte strobes
   * - ``axiN_wlast``
     - out
     - 1
     - last beat of the burst
   * - ``axiN_bvalid``, ``axiN_bready``
     - in, out
     - 1
     - write response handshake
   * - ``axiN_bresp``
     - in
     - 2
     - write response

The AXI ports use one ID, so no ID signals are present. Other AXI4 signals
take their defaults at the fabric.

Input streams
-------------

Each input port carries the in-order TCP payload of any number of
connections. Beats of different connections may interleave at any beat. The
bytes of one connection, taken in the order of its beats, are its TCP byte
stream. A beat carries ``rx_bytes`` bytes in ``rx_data`` from byte 0 upward,
and bytes above that are ignored. A beat with ``rx_bytes`` of 0 or above 64
is a protocol error of the source and is dropped and counted in
``BAD_BEATS``.

A connection's payload may arrive on either port, but its bytes are never
presented on both ports in one cycle, and a connection that moves to the other
port does so only after its last beat on the first port has been accepted.
The order of a connection's bytes across ports is the order of acceptance.
A beat that one port cannot yet pass on holds back only the later beats of
its own connection on the other port. The other port goes on taking beats,
and its ``rx_ready`` does not depend on the other port.

A beat with ``rx_cfg`` high is a configuration request (see Configuration
requests). It is ordered with the payload of its own port.

PDU framing
-----------

Every open connection's byte stream is a sequence of NVMe/TCP PDUs. The
engine reads the common header of each PDU and handles the types in the
table. A PDU may start at any byte of a beat, and any number of PDUs may
start or end in one beat. A header may be split between beats, and between
bursts of its connection with other connections' beats in between.

.. list-table::
   :header-rows: 1

   * - PDU type
     - handling
   * - H2CData (0x06)
     - header checked, payload steered to the slice and slot of its TTAG
   * - any other
     - consumed by its PLEN (8 to 4,294,967,295) and counted in ``OTHER_PDUS``

The H2CData header is the common header (bytes 0 to 7) and the PDU-specific
header (bytes 8 to 23). The engine negotiates no padding (CPDA 0), so the
data starts at PDO.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - rule
   * - 0
     - PDU-type
     - 0x06
   * - 1
     - FLAGS
     - bit 0 HDGSTF must equal the connection's header digest enable, bit 1
       DDGSTF its data digest enable; other bits are ignored
   * - 2
     - HLEN
     - 24
   * - 3
     - PDO
     - 24, or 28 with a header digest
   * - 4 to 7
     - PLEN
     - PDO + DATAL + 4 with a data digest, at most 65,535
   * - 8 to 9
     - CCCID
     - ignored
   * - 10 to 11
     - TTAG
     - bits 9:8 slice, bits 7:0 slot, bits 15:10 zero
   * - 12 to 15
     - DATAO
     - compared by the slice with the command's running offset
   * - 16 to 19
     - DATAL
     - 1 to 65,507
   * - 20 to 23
     - reserved
     - ignored

A header that breaks a rule of the table other than the TTAG's is a
connection error. A TTAG with bits 15:10 not zero makes the PDU consumed and
counted in ``BAD_TTAGS``, and the connection stays open. A PDU of any other
type is consumed by its whole PLEN. A PLEN below 8 is a connection error and
is not counted in ``OTHER_PDUS``. The limit of 65,535 applies to H2CData
alone.

The header digest (HDGST, bytes 24 to 27 when enabled) is CRC32C over bytes 0
to 23. The data digest (DDGST, the 4 bytes after the data when enabled) is
CRC32C over the data. CRC32C is the Castagnoli CRC (reflected polynomial
0x82F63B78, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF), and the digest
is stored least significant byte first. A header digest mismatch is a
connection error and counts in ``HDGST_ERRORS``. A data digest mismatch gives
the PDU the digest-error verdict and counts in ``DDGST_ERRORS``, and the
connection stays open.

A connection error counts in ``CONN_ERRORS`` and closes the connection. A
header that fails, by a rule or by its digest, in a later beat than one that
passed any of its DATAO bytes to the slice gives its PDU the abort verdict.
If such a DATAO byte differed from the command's running offset, it has
already ended the command with ``OFFSET_ERROR``. A closed connection
discards its bytes, which count in ``CLOSED_BEATS`` by beat, until a
``CONN_CTRL`` write opens it again at a PDU boundary.

Commands
--------

A command covers the whole data of one NVMe write command. It is loaded with
two beats on ``cmd_``, A and then B, for the same slice and slot. Bits 127:126
of both beats select the slice, and the top clears them before the slice sees
them.

.. list-table::
   :header-rows: 1

   * - bits
     - beat A (bit 125 = 0)
     - beat B (bit 125 = 1)
   * - 7:0
     - slot
     - slot
   * - 55:8
     - buffer address (byte address, any alignment)
     - bits 17:8 connection ID, others reserved
   * - 87:56
     - initial reference tag
     - reserved
   * - 103:88
     - application tag
     - reserved
   * - 119:104
     - block count, 1 to 65,535
     - reserved
   * - 120
     - block size, 0 for 512 and 1 for 4,096 bytes
     - reserved
   * - 121
     - guard enable
     - reserved
   * - 122
     - reference tag enable
     - reserved
   * - 123
     - application tag enable
     - reserved
   * - 124
     - reserved
     - reserved
   * - 125
     - 0
     - 1
   * - 127:126
     - slice
     - slice

Beat B completes the load. The slot's state then holds the buffer address,
the next reference tag, the application tag, the blocks left, the block size,
the enables and the connection ID, with the running data offset, the offset
in the block and the guard at 0, and no error. A load into a slot whose
command is still running replaces that command without a completion. A load
into a slot whose command has been ended by a beat or a lone beat B, or has
received the verdict of the PDU that carried its last byte, waits until that
command's completion has been formed, and the command completes as usual. A
beat B whose slot differs from the last beat A of its slice, or that follows
another beat B, loads nothing and gives the completion code
``COMMAND_ERROR`` for its slot. It ends a command running in that slot, and
for an idle slot it posts the completion word alone. A beat A that is
followed by another beat A is replaced by it.

A load is ordered against the input streams in the cycle in which its beat
B is accepted, under any back-pressure. Every beat accepted at either input
port before that cycle is passed on to the slices ahead of the load, and
every beat accepted in that cycle or later behind it. A PDU whose first
DATAO byte is accepted in the cycle of beat B or later is therefore judged
against the new command. A load accepted after the cycle in which the last
beat of a command's last PDU was accepted never replaces that command. A
load waits until both ports have passed on every beat accepted before it,
whatever its slice, and the payload for the load's slice accepted after it
waits in the parser until then. Payload for other slices goes on while one
load waits, and waits as well while two or more wait. The command port takes
at most one more command beat after a beat B that leaves three loads waiting
in this way, and none after that while three or more wait.

An input port also stops taking beats once 11 beats have been accepted after
the oldest beat that it still holds. It takes at most three more before
``rx_ready`` falls, and ``rx_ready`` stays low until fewer than 11 are left
behind that beat. A port holds at most ten beats, so this is seen only when a
beat waits for its slice's buffer while later beats pass through without
payload (configuration requests, PDUs of other types, beats of closed
connections and dropped beats).

Every beat B waits in its slice until the payload of that slice accepted
before it has been taken, and a load also waits for a completion as stated
above. ``cmd_ready`` can therefore be low for up to 2,900 + H + R cycles at a
time. H is the number of cycles in that time in which any slice is held by
its ``awready``, ``wready`` or ``sts_ready`` or by the alarm, and R is the
fabric's B response latency for the outstanding bursts of the slice of the
waiting beat B. A beat B behind it in the command path waits as long, and its
own time counts from then. The host must take status words without waiting
for ``cmd_ready``, because a load that waits for a completion keeps
``cmd_ready`` low until that completion's status word has been taken.

Payload and protection information
----------------------------------

The slice of a PDU's TTAG takes its payload in order. For each PDU it
checks, in this order:

1. The slot has a loaded command, else the PDU is rejected with reason
   ``SLOT_IDLE``.
2. The PDU's connection equals the command's connection ID, else the PDU is
   rejected with reason ``CONN_MISMATCH``.
3. DATAO equals the command's running data offset, else the command ends
   with ``OFFSET_ERROR``.

A PDU is judged against its slot when its DATAO reaches the slice, and
checks 1 and 2 apply to the slot as it is then. A PDU that is still open
when its slot is loaded again is rejected from then on, whatever the new
command's connection, and the rest of its payload is not written. A
rejected PDU changes nothing in the slot's state, and exactly one reject
status word, carrying the PDU's own connection, is posted at its verdict.
Its reason is ``CONN_MISMATCH`` if the slot holds a command of another
connection at the verdict, and ``SLOT_IDLE`` otherwise. Beats of different
connections on the two ports reach a slice in an order that is free, so the
reason of a reject whose verdict comes near a change of its slot by another
connection's beat can be either. Payload bytes beyond the command's
last block are discarded, and the command ends with ``LENGTH_ERROR``.

The slice writes the command's data to the host buffer as the sequence of
its blocks, each followed by an 8-byte protection field, starting at the
buffer address. The destination therefore receives block count times (block
size + 8) bytes. The protection field is as in the table.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value when enabled
     - value when disabled
   * - 0 to 1
     - guard tag
     - CRC16 of the block's data
     - 0xFFFF
   * - 2 to 3
     - application tag
     - the command's application tag
     - 0xFFFF
   * - 4 to 7
     - reference tag
     - initial reference tag + block number (mod 2\ :sup:`32`)
     - 0xFFFFFFFF

The guard is the T10-DIF CRC16 (polynomial 0x8BB7, initial value 0, not
reflected, no final XOR) over the block's bytes in order, and each field is
written most significant byte first.

AXI write master
----------------

Each slice writes through its own port with 32-byte beats (AWSIZE 5) and
incrementing bursts of at most 16 beats. A burst never crosses a 4 KB
boundary. The first and last beats of a command's data may be partial, and
WSTRB marks the written bytes. No beat address is written twice within one
command. The master issues AW no later than the first W beat of its burst,
and B responses are taken in order. At the pins, at most 16 bursts can have
their AW raised or transferred without their B response, and at most 10 of
them can still have W beats to transfer. After a BRESP other than OKAY, the
next beat of the command's slot ends the command with ``WRITE_ERROR``, and
the completion follows once its outstanding responses are in. A B response
of a burst issued for a command never counts for a later command of the same
slot, however many loads of the slot come in between. ``bready`` is high
whenever the slice is out of reset and its clear sweep has ended.

Verdicts and completion
-----------------------

Every H2CData PDU whose DATAO has reached the slice gets one verdict: good,
digest error (its data digest failed), or abort (a connection error or a
``CONN_CTRL`` write after that).
The slot keeps the digest-error verdicts of all its PDUs. A command
completes when all its blocks have been written, the verdict of the PDU that
carried its last byte has arrived, and the B responses of all its bursts are
in. An abort verdict, and every code above it in the table, ends the command
at once. The slice then writes every byte that it has accepted for the
command, a parked partial beat included, and completes the command once the
B responses of its bursts are in. The status word carries the code in the
priority order of the table, the highest first, and the number of blocks
whose data and protection field have all been written.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 5
     - ``WRITE_ERROR``
     - a B response was not OKAY
   * - 4
     - ``COMMAND_ERROR``
     - a beat B out of order
   * - 3
     - ``OFFSET_ERROR``
     - a DATAO mismatch
   * - 6
     - ``LENGTH_ERROR``
     - payload beyond the last block
   * - 2
     - ``ABORTED``
     - an abort verdict on one of its PDUs
   * - 1
     - ``DIGEST_ERROR``
     - a digest-error verdict on one of its PDUs
   * - 0
     - ``GOOD``
     - none

A command that ended with a code other than ``GOOD`` leaves its slot idle.
Data still in flight for it is discarded. Three outcomes depend on timing,
and either result of each is correct:

1. A PDU that was open when its command ended early closes without a word
   at its verdict, unless its slot has been loaded again by then, which can
   happen only after the completion. It then gets a reject word as stated
   under Payload and protection information.
2. Payload beyond the last block gives ``LENGTH_ERROR`` only if it reaches
   the slice before the completion.
3. A running command whose burst gets a BRESP other than OKAY while its
   beats accepted ahead of a load of its slot are still on their way ends at
   the next of them with ``WRITE_ERROR`` and completes. If the response
   comes after the last of them has arrived, the load replaces the command
   without a completion.

Status port
-----------

The status port carries slice completions, reject words and configuration
read responses. ``rxe_status_merge`` takes them round-robin from the four
slices and the configuration unit, so no source waits at the merge for more
than four words of others. Up to two words that the merge has already taken
stand in the pin registers ahead of them. The order of words from one source
is kept, and the order between sources is free.

.. list-table::
   :header-rows: 1

   * - bits
     - completion (type 1)
     - reject (type 3)
     - read response (type 2)
   * - 63:60
     - 1
     - 3
     - 2
   * - 57:56
     - slice
     - slice
     - 0
   * - 55:48
     - slot
     - slot
     - request tag
   * - 47:32
     - bits 41:32 the command's connection ID (beat B's for a lone beat B on
       an idle slot)
     - bits 41:32 connection of the PDU
     - register address
   * - 31:20
     - 0
     - 0
     - read data 31:20
   * - 19:16
     - code
     - reason: 1 ``SLOT_IDLE``, 2 ``CONN_MISMATCH``
     - read data 19:16
   * - 15:0
     - blocks written
     - 0
     - read data 15:0

Bits not named are 0.

Configuration requests
----------------------

A beat with ``rx_cfg`` high holds one request. Its byte count is ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - write data
   * - 47:32
     - register address
   * - 48
     - 1 for a write, 0 for a read
   * - 63:56
     - request tag, returned in the read response

A read gets one read response on the status port. A write gets none. A write
to ``CONN_CTRL`` acts on the connection in ``rx_conn``, in stream order with
its port's payload: a payload beat accepted after it on the same port sees
the new state. Requests to other registers go to the top's configuration
unit, which takes those of one port in order and takes none while the
response to its last read waits for the status merge. A write among them
takes effect there within 16 cycles of the last of these events: its
acceptance, the passing on of every beat accepted before it at either port,
and the transfer on ``sts_`` of the response to every read that the unit
takes ahead of it. These reads are the earlier reads of its port and the
reads of the other port that reach the unit first. A read response shows
that every earlier write of its port has taken effect, so software confirms
a write with a read before it sends payload on the other port.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x52584531
   * - 0x0004
     - ``CONN_CTRL``
     - WO
     - bit 0 open, bit 1 header digest enable, bit 2 data digest enable;
       reads return 0
   * - 0x0008
     - ``SENSOR_TRIM``
     - RW
     - bits 3:0 trim, reset 0
   * - 0x000C
     - ``SENSOR_TEMP``
     - RO
     - bits 9:0 temperature code
   * - 0x0010
     - ``ALARM``
     - RO, W1C
     - bit 0 alarm now, bit 1 alarm seen since cleared (write 1 to clear)
   * - 0x0020
     - ``HDGST_ERRORS``
     - RO
     - header digest mismatches
   * - 0x0024
     - ``DDGST_ERRORS``
     - RO
     - data digest mismatches
   * - 0x0028
     - ``CONN_ERRORS``
     - RO
     - connection errors
   * - 0x002C
     - ``OTHER_PDUS``
     - RO
     - PDUs of other types
   * - 0x0030
     - ``BAD_TTAGS``
     - RO
     - PDUs with TTAG bits 15:10 set
   * - 0x0034
     - ``CLOSED_BEATS``
     - RO
     - beats of closed connections, not counting configuration requests or
       beats counted in ``BAD_BEATS``, whatever their ``rx_conn``
   * - 0x0038
     - ``BAD_BEATS``
     - RO
     - beats with a byte count of 0 or over 64

The counters are 32 bits, count both ports, wrap at 2\ :sup:`32` and clear
at reset. Writes to read-only registers and reads of other addresses are
ignored and return 0, and a read of any address gets its response. Bits
that no field names (``CONN_CTRL`` bits 31:3, for example) are ignored on a
write and read as 0.

A ``CONN_CTRL`` write with bit 0 set opens the connection at a PDU boundary,
with the given digest enables, and discards any partial PDU. One with bit 0
clear closes it. The PDU in progress gets the abort verdict if its DATAO
has reached the slice.

Alarm and stall
---------------

The sensor's alarm output changes after a clock edge N. From edge N+3 on,
while the alarm stays high, ``rx0_ready`` and ``rx1_ready`` are low and no
slice raises ``awvalid`` or ``wvalid`` for a new transfer. A valid raised
before that stays high until its handshake, as AXI requires. The stall ends
in the same number of cycles after the alarm falls. Commands, status words,
B responses and configuration writes go on during the stall.

Reset
-----

``rst_n`` low for at least 8 cycles of a running ``clk`` resets the whole
design. Both its fall and its rise are synchronized inside, and the reset
reaches every register at most four edges after the pin falls. From the fifth
rising edge after ``rst_n`` falls, until the clear sweep after its rise has
ended, no port accepts a transfer and no valid output is high:
``rx_ready``, ``cmd_ready``, ``sts_valid``, ``awvalid``, ``wvalid`` and
``bready`` are low. ``awvalid`` and ``wvalid`` of every AXI port are also
gated with ``rst_n`` at the pins, as AXI requires of a master in reset. They
are low at every rising edge that comes one clock period or more after the
fall, with the port's output budget met, and they stay low while ``rst_n`` is
low, so a burst raised inside in the first four edges never reaches the
fabric. The clear sweep takes 256 cycles and writes every SRAM row to
zero, which closes every connection and leaves every slot idle. Counting the
first rising edge after ``rst_n`` rises as edge 1, the first transfer on
``rx0_``, ``rx1_`` and ``cmd_`` can take place at edge 260, or at edge 261
when the rise is close to an edge.
The offload engine and the AXI fabric are reset by the same pin, so a
transfer that was in flight when the reset began is abandoned by both sides.

Scan
----

Mode shift holds ``scan_en`` high and clocks 5 ns. Each level has eight
chains. ``scan_out`` is 0 in the RTL and is driven by the chains after
stitching.
