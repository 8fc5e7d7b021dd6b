Hagenia-RXE design review
=========================

The plan behind the Hagenia-RXE specification was reviewed before design
work began, by reviewers who had no part in it and worked from the
requirements and the plan alone. Each finding had to come with a concrete
case that fails. The plan was fixed as the table states. A second review of
the changed plan gave the findings S1 to S6, and its fixes replaced some of
the first fixes (R2 in particular). The tests named are runs of the
top-level testbench unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Port 0 sends a 4,096-byte PDU (65 beats) back to back to slice 0 and
       port 1 one to slice 2. A gearbox draining 32 bytes per cycle has 32
       bytes per cycle of SRAM access left for writes, so both ports run at
       half rate and two slices idle, 64 of 128 bytes per cycle.
     - high
     - None inside the fixed set of 28 single-port SRAMs. An empty gearbox
       bypasses its SRAMs, beats of different connections interleave at any
       beat, and the specification states that a port reaches full rate only
       while its consecutive beats alternate between at least two slices.
       The goal is measured with that traffic, and whole-segment runs are
       measured and reported beside it as a known limit.
     - workload run (``FIGURE write_bytes_per_cycle``) and segment_runs run,
       both reported with the targets
   * - R2
     - 4,128-byte PDUs in 1,448-byte segments put the 28-byte header across a
       segment boundary for about 1.7% of PDUs. With another connection's
       segment in between, the connection was set in error, and the 64-bit
       state could not hold a partial header.
     - high
     - First fixed with a 28-byte header stash per cache entry and an
       eight-entry split-header table per port. Both are replaced by the fix
       of S1: the connection's row holds decoded header fields, so a header
       split at any byte is resumed from the row.
     - headers run: a header split at every byte offset (0 to 27) with
       another connection's beats between its parts
   * - R3
     - The last PDU of a write ends a segment right after its data, and its
       DDGST arrives about 1,000 cycles later. The slice has written the
       data, received B and posted a good completion, and the mismatch only
       sets a connection bit.
     - high
     - A zero-byte verdict beat (good, digest error, abort) follows each
       PDU's payload. A command completes only after its last PDU's verdict
       and its last B response and reports the verdict. A connection error
       in mid-PDU aborts the slot.
     - digests run: DDGST after a connection switch, a bad DDGST giving
       ``DIGEST_ERROR``, a connection error in mid-PDU giving ``ABORTED``
   * - R4
     - The named fields and the slot fill the 128-bit command word and leave
       12 bits of running offset. The second PDU of an 8 KB write (DATAO
       4,096) wraps and is rejected, and a repeated PDU is accepted.
     - medium
     - A command covers one NVMe write command's whole data and its DATAO
       starts at 0. The slot word holds the guard (16), the offset in the
       block (12) and a 32-bit running data offset.
     - tags_offsets run: an 8 KB write in two PDUs, a repeated and a skipped
       DATAO ending in ``OFFSET_ERROR``, a 256 KB write
   * - R5
     - A fragment ending at transfer byte 1,044 with 512-byte blocks leaves
       20 bytes before the CRC and 16 bytes of a destination beat, 36 bytes
       against a 32-byte park, so each slot switch wrote a partial AXI beat
       twice.
     - medium
     - The guard CRC16 takes partial beats (its initial value is 0, so
       leading zero bytes leave it unchanged), only the destination leftover
       is parked, and a two-entry slot context cache keeps the active slots
       in registers.
     - slots run: slot switches at random offsets inside a block, with the
       check that no AXI beat address is written twice within one command
   * - R6
     - Command A in slot 5 completes with its context still cached, and
       command B is loaded into slot 5 in the SRAM only. B's first PDU uses
       A's offset, and in the other order a write-back of A overwrites B.
     - medium
     - A command load into a cached slot updates the cache entry and cancels
       any older write-back. The slice's slot context pipeline has its own
       model.
     - slots run: a load into the active slot followed by its PDU, a load
       racing a write-back, and the slot model's counterexamples as cases
   * - R7
     - Slice 0 has sent 40 of 128 W beats when ``rst_n`` is held for 8
       cycles. The slave still expects 88 beats and takes the next burst's
       data as the old burst's.
     - medium
     - ``rst_n`` is also the ARESETn of the four AXI ports and the reset of
       the offload-engine interface, so the neighbors reset with the block.
     - resets run: reset in mid-burst with a slave reset by ``rst_n``, no
       valid during reset, a clean first transfer after the sweep
   * - R8
     - With the clock entering at the north edge, slice 3's AXI registers are
       about 700 um of tree from the pin, 300 ps or more, while at most
       211 ps fits the 355 ps output budget at SS with 5% OCV.
     - high
     - The clock pin is on the east edge at mid-height, and the top tree
       reaches each partition's clock pin early by its insertion delay.
       Port budgets count from the mean clock arrival of each level's
       registers, so port registers stay on the balanced tree (see S4).
     - flat-timing run at SS and FF in both modes, with the skew of port
       registers against the mean
   * - R9
     - Port 0 to slices 2 and 3 and port 1 to slices 0 and 1 need about
       1,700 vertical wires at mid-height of a 46 um parser whose four
       256x64 block M1 to M4, and M3 and M5 give about 1,240 tracks there.
     - high
     - Steering moves to the top strip. The parser sends one stream per port
       with the target slice and holds a credit count for each gearbox, and
       each stream is pipelined with equal latency to every gearbox.
     - trial global route of the parser and the top at the first placement,
       with the congestion map in the run records
   * - R10
     - A tree tuned to 60 ps of slew at TT reaches 90 to 96 ps at SS
       (BUFx12f 42 to 65 ps, BUFx4f 55 to 87 ps), and the limit holds at
       every corner and mode.
     - medium
     - Every level's constraints limit clock paths to 70 ps. Trees are built
       to it at SS, with no tree wire longer than 60 um, and measured at
       every corner and mode.
     - clock-slew check on every pin of each final tree, failing
       ``make signoff`` where a pin is over
   * - R11
     - The parser's ceiling of 120,000 cells is above the 110,000 that one
       sign-off level holds, a rough count reaches 80,000 before repair, and
       ``SLICE_BYTES`` does not shrink the parser.
     - medium
     - The first synthesis count decides. Above about 105,000 cells the
       parser is split into one partition per port before layout.
     - first synthesis cell count of each level, in the run records
   * - L1
     - Both ports switching connection on every beat within one bank could
       stall for three cycles.
     - low
     - The context caches remove the stall for up to four interleaved
       connections per port.
     - workload run, and the parser's state pipeline model
   * - L2
     - About 4,360 SRAM input pins need hold repair against the SRAMs' 50 ps
       hold at FF.
     - low
     - Hold is repaired at FF in the flow, and the count of hold buffers is
       recorded with each layout.
     - hold at FF in the flat-timing run and each level's sign-off
   * - L3
     - Logic is about 1.45 times slower at SS than at TT, more than the
       SRAMs' 10% derate.
     - low
     - The budgets of the specification use the cells' SS figures.
     - flat-timing run at SS
   * - S1
     - 512 connections per port with 512-byte PDUs split at random bytes
       leave about 22 connections per port with a partial header, against 12
       places in the stash and split-header table, so valid traffic puts
       good connections in error.
     - high
     - The connection's 64-bit row holds decoded header fields instead of
       raw bytes, and a split header is resumed from the row. The header
       stash and the split-header table are removed.
     - headers run: 512 connections per port with PDUs split at random bytes
   * - S2
     - An 8 KB write arrives as two PDUs and the first fails its data
       digest. The second PDU's good verdict is the last one, and the command
       completes as good.
     - high
     - The slot word keeps sticky digest-error and abort bits, cleared on
       command load and ORed with every verdict, and the completion reports
       the accumulated result.
     - digests run: a bad digest on the first of two PDUs
   * - S3
     - After a slot is reloaded for another connection, H2CData of the old
       connection with the same TTAG writes into the new command's buffer.
     - high
     - Beat B of a command carries its 10-bit connection ID, and the
       ``pd_`` and ``in_`` beats carry their connection. The slice rejects
       payload and verdicts of any other connection with ``CONN_MISMATCH``
       and leaves the command as it was.
     - tags_offsets run: a reloaded slot receiving the old connection's PDU
   * - S4
     - The AXI output budget leaves 714 - 20 - 355 = 339 ps for clock, data
       and pin, and about 300 ps of tree reach ``u_slice_0``'s AXI
       registers.
     - high
     - The die's neighbours are clocked from the same balanced chip tree,
       so the 355 ps count from the mean clock arrival, as sign-off times
       them, and the 339 ps are for clock-to-output and the wire alone. The
       AXI pin registers stay on the slice's balanced tree with plain load
       enables, and the top sets each slice's registers 15 ps after the
       mean of its own, for the OCV spread of these straight paths. An
       early branch was built first and dropped: it put 341 port registers
       up to 155 ps off the mean and cost 6,529 hold buffers.
     - flat-timing run and the clocks check (port registers within 35.7 ps
       of the mean)
   * - S5
     - A ``CONN_CTRL`` write that opens a connection travels to the top's
       configuration unit, and payload of that connection on the same port
       reaches the parser first and is discarded as closed.
     - medium
     - The parser applies ``CONN_CTRL`` writes itself, in stream order,
       through its context cache. A write on one port is confirmed by a read
       response before payload uses the other port.
     - config run: payload right after its opening write, on the same port
       and, after the read response, on the other
   * - S6
     - Back-to-back 28-byte PDUs put three boundaries into one 64-byte beat,
       and framing handled two.
     - high
     - Any number of boundaries may fall in one beat. When a beat has more
       than one pass handles, the port holds its input and scans the rest in
       further passes.
     - headers run: back-to-back 28-byte PDUs at every start offset, and runs
       of 8-byte PDUs of another type, the most boundaries a beat can hold

Command order against buffered payload
--------------------------------------

The change under review orders every beat B against the payload of its
slice by a fence in the gearbox stream, and makes a command operation wait
for a completion of its slot that has not yet been formed. It answers the
late-load rule of the Hagenia-RXE interface, Commands: a load accepted 16 or
more cycles after the last beat of a command's last PDU was accepted at an
input port does not replace that command.

At the top, ``rxe_command_dist`` registers ``cmd_valid & cmd_ready &
cmd_data[125]`` with the slice bits at the pins, passes it down a delay line
of nine stages and sends a one-cycle ``fence`` pulse to the gearbox of its
slice, which samples it at edge C+10 for a beat B transferred at edge C. The
gearbox counts entries into its second steering register (``entered``) and
entries taken by the packing stage (``taken``), and stores ``entered +
entry_valid`` as a ticket in a queue of eight, and keeps the oldest ticket
in a register of its own. While that ticket equals ``taken`` (``fence_due``), ``take_held`` and ``take_free`` are held
low, a waiting tail is flushed, and once the packing stage is empty the
output register is loaded with a beat of kind 3 (``KIND_FENCE``) and the
ticket leaves. In the slice, ``take_command = load_valid & fence_head``, so
a command operation enters the lookup stage only together with its fence
beat, and a fence beat at the head of the input waits for its operation.
The ahead marks of ``rxe_slice_input`` are removed. A new vector ``ending``
in ``rxe_slice_axi`` is set by ``end_valid`` (the block stage ending a
command) and cleared by ``completion_load`` of that slot's marker. A command
operation leaves the lookup stage only while the register ``load_clear`` is
set, which is formed from ``~ending[op_slot]`` and from the block stage
holding no operation of the operation's entry, and is clear in the cycle
after any operation enters the lookup stage.

A payload beat accepted at cycle a reaches the second steering register at
about a + Lp + 2, where Lp is the parser's latency to the ``pdN_``
registers, at least 9 cycles, for a single-pass beat that hits. A beat
accepted at C - 16 is ahead of the fence while Lp is at most about 23
cycles, and payload accepted at C + 16 or later is behind it whatever Lp is.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 40

   * - case
     - argument
     - verdict
     - test
   * - load under 200 cycles of held ``awready`` and ``wready``, traffic
       for the slice below its gearbox
     - The parser's credits for the slice never run out, so A's last
       payload entry and its verdict entry are in the rows or the head
       queue by edge C+9 and the ticket counts them. ``fence_due`` closes
       ``next_take`` only behind them, and the output register, the slice's
       pin, main and spare registers keep order. A's verdict reaches the
       block stage first (``complete``, ``end_valid``), so ``ending[slot]``
       is set before the load can leave the lookup stage. The load holds
       with ``load_clear`` low until ``completion_load`` picks A's marker.
       ``done_current`` was registered before ``clear_valid`` can rise, so
       A's word is posted with its own write error, and Y then loads.
     - holds
     - ``late_load`` as it stands (``wready`` low), and a round with
       ``awready`` low as well for 200 cycles, A's ``GOOD`` completion and
       Y's PDU from 16 cycles after the load required
   * - load under held ``awready`` and ``wready`` with traffic that fills
       the gearbox
     - Once 64 entries of the slice are in the gearbox, the parser's
       credit for it is 0. Each port of ``rxe_parser_output`` has a queue of
       two beats whose head waits for the credit of its own slice, and the
       port's pass stages hold while that queue is full, so the stall is per
       port and covers every slice on that port. The other port goes on
       unless its own head names the same slice. A's last beat (or its
       verdict) accepted at a = C - 16 or earlier is then still in the port
       at edge C+10, reaches the steering register behind the fence, and
       the load overtakes it. A's tail finds its PDU rejected by the load
       and gets a reject word at its verdict, and A never completes. The interface's rule
       has no condition that excludes this traffic.
     - fails
     - ``late_load_full``: slice 0 held 200 cycles on both AW and W, port 0
       sends a filler PDU for one slice-0 slot and then A's PDU for another,
       the load for A's slot 20 cycles after A's last beat is accepted, A's
       ``GOOD`` completion required; fails, a listed miss
   * - as above, with A on a slice that is not held
     - A's PDU for slice 2 is interleaved beat by beat on port 0 with the
       slice-0 filler. A's last beat waits in port 0 behind a slice-0 beat
       at the queue head, while slice 2's gearbox takes the fence at C+10
       with nothing of A's tail in it. The limit is reached through any
       slice that shares the port.
     - fails
     - ``late_load_shared``: the round above with A on slice 2 and no holds
       on slice 2; fails, a listed miss
   * - load behind beats of several passes on the same port, no
       back-pressure
     - A beat of eight 8-byte PDUs of another type needs eight header
       passes of four cycles. The port holds its input meanwhile, but its
       input slots still take the next beat, so A's last beat accepted one
       cycle later has Lp of about 40 cycles, more than the 23 that the
       fence delay allows. The design before this change fails the same way.
     - fails
     - ``late_load_passes``: port 0 sends one beat of eight 8-byte PDUs of
       another type, then A's last beat, and the load follows 16 to 40
       cycles later with every AXI port ready, and A's ``GOOD`` completion
       required; fails, a listed miss
   * - load to another slot of the same slice
     - The interface orders it only against payload for its own slot from
       C+16, which is behind the fence. It waits for the drain of the beats
       ahead of the fence, which costs latency only. ``load_clear`` reads
       ``ending`` of its own slot. On a miss ``hit_1`` is 0 until the
       capture, so the stage check may look at entry 0 and delay the move
       by a cycle, which is harmless because the victim has drained.
     - holds
     - ``fences`` run (fence_order, first rounds): on each slice a PDU for
       slot s queued under a 200-cycle W hold, slot t of the same slice
       loaded 40 cycles into the hold and its PDU sent on the other port;
       every word the message model expects is required
   * - load in the same cycle as the last beat
     - The beat enters the steering register at about C+11, after the
       ticket taken at C+10, so the load replaces the running A (no
       marker, ``ending`` 0) and A's tail is dropped without a word. A is
       not completed, which the interface allows, because a beat accepted
       in the cycle of beat B is ordered behind the load. If A's
       payload is ahead and its verdict behind, A is replaced with its data
       written, also allowed. Nothing is duplicated, and Y's write errors
       stay its own, because the load marks A's bursts stale.
     - holds
     - ``fences`` run (fence_order): beat B of Y and A's last beat accepted
       at offsets of -3 to +3 cycles, without and with a W hold, A's
       completion optional, Y's ``GOOD`` completion required
   * - load followed by beat B of another command, same slice
     - Fences enter the ticket queue in pin order, with tickets that never
       decrease, and the command path and the slice's beat and load
       registers keep the order of operations, so the n-th operation meets
       the n-th fence. Equal tickets give fence beats back to back. A beat A
       between them lands in ``pending`` after the load register has taken
       its fields.
     - holds
     - ``fences`` run (fence_order): A1, B1 (slot s), A2, B2 (slot t) and
       A3, B3 (slot s again) back to back behind a filler under a W hold,
       each command's PDU from 16 cycles after its beat B
   * - load followed by beat B of another slice
     - Each gearbox has its own tickets. The second slice's fence can reach
       the head of its input while its load waits in the command path
       behind a beat of the first slice, since ``rxe_command_dist`` holds
       every later beat behind a slice without credit. The second slice's
       input then stops until the first slice takes its beat, which is
       correct but couples the slices.
     - holds
     - ``fences`` run (fence_order): beat B of slice 0 held by its full
       gearbox, then A and B of slice 1, the second time behind eight lone
       beats B of slice 0; slice 1 completes and the longest low time of
       ``cmd_ready`` is printed
   * - lone beat B (``COMMAND_ERROR``)
     - ``cmd_data[125]`` makes a fence for it too, and the operation waits
       for its fence and for ``ending`` like a load. For a running command
       it ends after the beats ahead (``lone_end``, ``finish``), and for an
       ended command it waits for the completion and then posts its word
       alone (``lone_idle``), which sets no ``ending`` bit.
     - holds
     - ``fences`` run (fence_order): a lone beat B 20 cycles after A's last
       beat under a W hold, and one inside A's PDU after two blocks
   * - beat A followed by another beat A
     - No fence is made and ``pending`` is overwritten, as before.
     - holds
     - the existing runs of the tags and slots tests
   * - load while the old command waits for B responses
     - ``end_valid`` sets ``ending`` before the marker leaves the block
       stage, and ``load_clear`` also blocks the cycle in which an ending
       operation of the entry is in the block stage. A second end of the
       slot needs ``loaded_q``, which only a load sets, so set and clear
       of one bit never meet. ``completion_load`` is raised for a marker
       whatever ``done_current`` is, so ``ending`` cannot stay set.
     - holds
     - ``fences`` run (fence_ending): the old command ended by
       ``OFFSET_ERROR``, by ``OFFSET_ERROR`` after an SLVERR, or by its last
       byte after an SLVERR, with B delays of 200 to 300 cycles and a
       reload while it waits
   * - deadlock
     - Take the oldest beat B not yet taken by a lookup stage. Every beat
       ahead of it in the command path is a beat A, which always lands, so
       it reaches its slice's load register. Every older fence of its slice
       has been used, so its own fence is the next one, and the beats ahead
       of that fence need only the lookup stage, the AXI ports and the
       status port. A load in the lookup stage waits for a marker, which
       waits for B responses and the status queue. No wait leads back to
       the command path or a fence, so the oldest beat B always proceeds.
     - holds
     - ``fences`` run (fence_random): random loads, reloads, lone beats B
       and traffic under random holds, ending idle within the watchdog
   * - ticket queue depth of 8
     - A ticket exists only while its operation has not entered a lookup
       stage. At most six beats B of one slice are between the pins and
       the lookup stage (two in the skid, two beside the slice, the slice's
       beat register and load register). At most 67 entries are between the
       steering register and the packing stage, so 7-bit counts cannot wrap
       past a ticket.
     - holds
     - ``fences`` run (fence_tickets): six lone beats B for slice 0 back to
       back while its gearbox is full, in two rounds, every word required.
       The bench reaches no signal inside the design, so the ticket count
       itself is not checked; the depth rests on the argument
   * - low time of ``cmd_ready``
     - See below. The interface states 2,900 + H + R cycles for one
       slice, which has the right form. A beat B of another slice behind it in the command path
       waits as long.
     - open
     - the longest low time printed in the rounds above, against the bound
       that the bench computes from its own holds

The fence is exact for everything that has left the parser, and the
failures above all come from a beat that is still inside the parser at
edge C+10. Two causes reach that state under the interface's rules. A port
of the parser stops as a whole when the head of its output queue names a
slice without credit (Parser, Streams and credits), which needs 64 entries
of one slice in its gearbox and therefore back-pressure and enough traffic
on any slice of that port. A port also delays a beat behind a beat of
several passes (Parser, Pipeline), with no back-pressure at all. The
change's own wait adds a third route to the first cause, because a load
that waits in the lookup stage for a B response stops the whole slice
input for that time, and its gearbox fills if payload for the slice keeps
coming.

Delaying the fence while the parser cannot deliver to the load's slice
does not close the gap. The stall is per port, so the beat that matters
may be waiting behind another slice. And once the fence is late, payload of
the new command that the other port accepts from C+16 reaches the gearbox
ahead of it, which breaks the rule that such payload finds the slot loaded.
A delay line 15 stages longer would still keep new payload accepted at
C+16 behind the fence and would cover a parser latency of 38 cycles in
place of 23. It was tried and not kept, because it also puts payload of a
replaced command accepted up to about 13 cycles after the beat B ahead of
the fence, where the replaced command's buffer takes it. The replace race
of the slots run failed on that, and the interface gives such payload no
place in the replaced command.
Holding the acceptance of a beat B while a gearbox is nearly full was not
done. It would remove the credit stall in the window that the fence covers,
but not the delay behind beats of several passes, and it would make
``cmd_ready`` depend on the traffic of every slice. Without a parser output
that marks the beats accepted before a given cycle, the interface states
the limit in terms that the testbench controls: the payload queued for any
slice that shares the port of the command's last beat, and the PDU headers
in that beat and the two beats ahead of it. It no longer says that the
parser stops for every slice or that a beat counts as accepted when the
parser sends it on.

The interface also said that a load into a slot whose command has ended
waits for its completion. In the RTL, ``ending`` is set only by the block
stage. A command whose burst got a BRESP other than OKAY has a set
``write_error`` bit but ends only at its next beat (Slice, Write master),
so a load that comes before such a beat still replaces it, and the command
never completes. The interface now says "ended by a beat or a lone beat B"
and states that such a command ends at its next beat. The message model's
``ended`` includes the write error, and its rule 1 waits for the slot's
bursts, which the RTL replaces by stale bits on the bursts of a replaced
command. Both differences
are listed under what the model leaves out.

The bound on ``cmd_ready`` holds only if the host takes status words
without waiting for ``cmd_ready``. A load that waits for a completion, like
a lone beat B for an idle slot before this change, holds the command port
until a status word has been taken, so a host that holds ``sts_ready`` low
until its command is accepted deadlocks the port. The interface now
states that the host must take status words without waiting for
``cmd_ready``. A marker that keeps
its own write-error bit, set by the B responses of its own command's bursts,
would let a load go in without waiting for the completion. It
would remove R and the hold of the whole slice input from the bound, at the
cost of a compare per marker entry.

The slot context model has no fence. Its rule 1 lets the lookup stage take
a command operation whenever the stage is free, and its bounded wait is
stated apart from the completion wait only. The pairing of operation and
fence beat is listed under what the model leaves out. Rule 1 of the
message model no longer says that a load into a slot whose command has
completed never waits, because every beat B now waits for its fence.

Load marks through the parser
-----------------------------

The fence of the change above is placed a fixed time after beat B, and a
beat accepted before the load that is still inside a parser port at that
time reaches the gearbox behind it. The change under review moves the
decision into the parser. The command path sends ``load_mark`` and
``load_slice`` to the parser in the cycle after beat B is accepted and keeps
the slice of each outstanding mark in a queue of four. Each parser port
numbers its beats as they reach the pin register and carries the number
through the input queue, the beat register, the pass stages and the output
queue. A mark records the next number of each port. A later beat for the
mark's slice waits at the head of its output queue (every later beat does
while two or more marks wait), and once neither port holds a beat older than
the mark, the mark leaves and ``load_fence`` goes out in a cycle in which no
beat for that slice leaves. The top places the fence in the gearbox of the
oldest outstanding slice with the delay of a beat (parser output register,
fence register, gearbox fence register), so the ticket counts exactly the
beats that left the parser before it. The command pins stop while three
marks are outstanding. The review worked the cases below through the plan
and the RTL by hand.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 40

   * - case
     - argument
     - verdict
     - test
   * - load under held ``awready`` and ``wready`` with traffic that fills
       the gearbox, command on the held slice or on another slice of the
       stalled port
     - The mark waits for A's last beat wherever it waits in the port, and
       payload of Y for the slice accepted from C on waits at the output
       queue head until the mark leaves.
     - holds
     - ``late_load_full`` and ``late_load_shared`` (parts of the
       ``late_load`` run), A's ``GOOD`` completion required
   * - load behind a beat of eight PDU headers
     - The passes of a beat keep its number, so the mark waits for the last
       pass whatever the latency.
     - holds
     - ``late_load_passes``
   * - load in the same cycle as the last beat
     - A beat accepted before the cycle of beat B is ahead and one accepted
       in that cycle or later is behind. A beat's payload and verdict
       passes share its number and are never split by the fence.
     - holds
     - ``fences`` run (fence_order, offsets -3 to +3)
   * - load to another slot of the same slice, load followed by beat B of
       the same or another slice
     - Marks leave in order and the top pairs each with the oldest slice in
       its queue, so the n-th operation of a slice still meets the n-th
       fence. A head that is later than the oldest mark but for another
       slice may be later than a second mark too, so it waits while two or
       more marks are outstanding.
     - holds
     - ``fences`` run (fence_order, fence_random)
   * - deadlock
     - Only beats later than the oldest mark wait, and every wait of an
       earlier beat is on an even earlier beat: credits, the order of a
       connection across ports (a later beat of the connection waits in its
       input slots while the older one is in the other port's, and at its
       output queue head while the older one is in the other queue), the cache
       hand-over between ports, and the slice's own
       fence and ``ending`` rules, which see no fence of a mark that has not
       left.
     - holds
     - ``fences`` run (fence_random) and ``four_loads_waiting`` (part of
       the ``late_load`` run)
   * - beats that leave no output beat (PDUs of another type, closed
       connections, configuration requests, bad beats) while an older beat
       waits for credit
     - Such beats leave the port while the older beat stays, so the span of
       numbers in a port grows without bound, and with 5-bit numbers the
       compare reverses after 16 of them. The fence then overtakes A's
       verdict, or Y's payload passes ahead of its own fence. Fixed: an
       input port stops taking beats while its numbers span 12 or more.
       The ready follows the span by three cycles, so the span stays below
       16.
     - failed, fixed
     - ``skipped_beats_ahead`` and ``skipped_beats_behind`` (parts of the
       ``late_load`` run)
   * - low time of ``cmd_ready``
     - A mark waits for every earlier beat of both ports, whatever its
       slice, so a load for a slice that is never held waits out a hold of
       any slice whose payload came before it, and later command beats
       back up behind its operation. The interface's bound now counts the
       held cycles of every slice.
     - failed, fixed in the interface
     - ``long_hold_other_slice`` (part of the ``late_load`` run): slice 0
       held 6,000 cycles, loads for slice 1, the longest low time against
       the bound
   * - cost of a load
     - Each load costs the ports at least two output cycles for beats of
       its slice. Holding every later beat, as first planned, would cost
       every slice that much and stop both ports behind any credit stall.
       Holding only beats of the mark's slice while one mark waits limits
       the cost to that slice.
     - holds, cost measured
     - ``loads_in_traffic`` (part of the ``late_load`` run) prints the
       write ratio with loads issued during traffic
   * - outstanding marks
     - The command path counts a mark in the cycle its beat B is accepted
       and releases it a cycle after ``load_fence``, the parser counts it a
       cycle later and releases it a cycle earlier, so the parser never
       holds more than the four that the pins allow.
     - holds
     - ``four_loads_waiting``: five loads back to back behind a credit
       stall, ``cmd_ready`` low while three wait, every command completed

The numbers are five bits wide. A port holds at most ten beats (the pin
register, two input slots, the beat register, four pass stages and two
output queue entries), which is also the largest span of numbers when no
beat leaves early. The alignment of the fence has no margin on the late
side, so a register added between ``load_fence`` and the gearbox's fence
input, such as one at a partition boundary, would count the first later
beat of the slice into the ticket. The top's section of the specification
states the register count.

Connection order across the output queues
-----------------------------------------

The interface lets a connection move to the other input port once its last
beat on the first port has been accepted, and orders its bytes by
acceptance. The input slots and the hand-over of a connection's state order
its beats up to the output queues, but the two queues were granted against
the gearbox credits with nothing between them. A newer beat could issue
first at a turn of the alternating grant, or while the older beat waited
behind another slice's beat in its own queue. The change under review
gives each output queue slot a mark for each slot of the other queue that
holds a beat of the same connection as it enters, cleared when that slot
issues, and holds a queue head while a mark of its slot is set. The cases
below were worked through the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 38 8 40

   * - case
     - argument
     - verdict
     - test
   * - older beat behind a beat of a held slice in its own queue
     - The newer beat enters the other queue while the older one is still
       queued, so it is marked and waits until the older beat issues. It
       no longer reaches its slice first.
     - failed, fixed
     - ``backpressure`` run (eight port order rounds, both port directions,
       aligned and unaligned buffers, hop delays 0 to 7)
   * - both heads for one slice
     - The newer head is marked, so the older one issues whatever turn the
       alternating grant has reached.
     - failed, fixed
     - ``hop_order`` at seeds 1 to 40 (outside the run list)
   * - both queues take a beat of one connection in one cycle
     - A port takes the connection's state only once the other port's beats
       of it have left F to K, and K pushes at most one beat a cycle, so
       the two pushes of one cycle are never of one connection. A mark is
       formed only against slots that were valid before the push.
     - holds
     - argument only, no test
   * - a marked slot that issues and is filled again
     - The mark clears in the cycle its slot issues, so a newer beat that
       enters the slot later is never waited for.
     - holds
     - ``hop_order``
   * - deadlock
     - A mark points from a newer beat to an older one, and a queue head
       is the oldest beat of its queue, so the waits form no cycle. A load
       mark holds only heads at or past it. The numbers that a load mark
       takes from both pins order the two ports as acceptance does, so an
       older beat of the connection is never past a mark that a newer one
       is ahead of.
     - holds
     - ``fences`` and ``late_load`` runs (loads without port changes);
       loads with port changes are not run
   * - next command of the connection in another slice
     - The mark compares connections, not slices, so a newer beat for
       another slice also waits for the older one. This costs only the
       wait of a connection that has just moved.
     - holds, cost measured
     - ``workload``, ``segment_runs`` and ``loads_in_traffic`` figures
