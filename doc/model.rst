Protocol models
===============

Three protocols of the engine are checked with Murphi models before their
RTL is written: the parser's connection state pipeline, the slice's slot
context pipeline and the life of one command across the units. Each model
runs at the smallest size at which requests collide. The two pipeline models
step once per clock cycle and contain every table, stall and bypass of their
unit, and no others. The rules listed for each model are the ones it was
checked with, and the RTL must follow them exactly. Each counterexample that
the models produced while their rules were written is listed as a testbench
case.

``make model`` in ``model/`` translates each model with rumur, compiles the
verifier with ``gcc -O2 -mcx16``, runs it with four threads and fails on any
error. The models are not run in CI.

Fields of empty entries, registers and rows that are no longer the newest
copy are undefined in every model, which keeps the state count small and
makes any use of them an error.

Parser state pipeline
---------------------

The model ``parser_state.m`` contains both port pipelines of ``rxe_parser``,
their context caches and write-back buffers, and the connection state banks.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - ports
     - 2
     - 2
   * - banks (single-port, read data in the next cycle)
     - 2 (``conn`` mod 2)
     - 4 (``conn[1:0]``)
   * - rows per bank
     - 2
     - 256
   * - connections
     - 3 (0 and 2 share bank 0)
     - 1,024
   * - context cache entries per port
     - 2
     - 4
   * - write-back slots per port
     - 2
     - 2

Two cache entries are used instead of four, because three connections then
force evictions while the state count stays small. Each cycle every port may
be presented with a payload beat or a ``CONN_CTRL`` write for any
connection. A presented beat stays until it is accepted. A connection's
payload is never presented on both ports in one cycle and is presented on
the other port only after its last beat on the first port has been accepted.
A ``CONN_CTRL`` write is not bound by that rule, so it can meet its
connection's payload on the other port. The clear sweep runs first and no
beat is accepted until it ends. Victims are chosen freely among the entries
that the rules allow, so the rules hold for any replacement policy.

A connection's state is the number of beats applied to it, and every beat
carries its position in its connection's acceptance order. The model keeps
both relative to the number of beats applied so far, so the newest copy
always reads 0 and the oldest beat in flight has position 0. A stale copy or
a beat applied out of order then shows as a nonzero value.

The model checks these properties in every state:

* Ownership: a connection has at most one copy in the caches, the
  write-back buffers and the read data of both ports, and while it has none
  its bank row is defined.
* Data: the single copy is the newest, and every beat reads the newest state
  in its state stage.
* Order: beats of one connection are applied in acceptance order, across
  both ports.
* Deadlock: from every state, a state with no beat presented or in flight
  and empty write-back buffers can be reached.

Pipeline
~~~~~~~~

Each port has two stages. The lookup stage is the input register. Its beat
compares its connection with the port's cache tags and, on a miss, gets the
state into an entry. The state stage reads the entry, applies the beat and
writes the entry at the end of the same cycle, so back-to-back beats of one
connection on one port need no bypass. A beat that needs more than one pass
holds the lookup stage and sends its passes to the state stage on
consecutive cycles, which the model covers as back-to-back beats of one
connection. A hit or a forward spends one cycle in the lookup stage, and a
bank read spends two.

Rules
~~~~~

1. A port accepts a beat when its lookup stage is empty or its beat moves to
   the state stage in that cycle, and not during the clear sweep.
2. A beat of connection C accepted on port P is marked behind when the other
   port's lookup stage keeps a beat of C in that cycle, or when both ports
   accept a beat of C in the same cycle and P is port 1. A behind beat
   neither hits, forwards nor requests a read. Its mark clears in the cycle
   in which the other port's older beat moves to its state stage.
3. A beat that is not behind and whose connection is in its own cache moves
   to the state stage with that entry.
4. On a miss the state is taken from the first of these that holds it: the
   other port's cache, this port's write-back buffer, the other port's
   write-back buffer, the bank. By rule 2 and the ownership property at most one of
   them holds it.
5. A forward from the other port's cache waits while that port's state stage
   holds a beat of C. By rule 2 its lookup stage cannot hold an older beat of
   C.
6. A forward removes the entry or write-back slot that it reads in the same
   cycle, writes the state into its port's cache at the end of that cycle and
   moves the beat to the state stage. If the RTL spends a second cycle on a
   forward, rule 5 and the removal apply to the cycle in which the state
   moves.
7. A bank read is requested only when no cache or write-back buffer holds C.
   Its data is valid in the next cycle only, is written into the entry
   reserved for it, and the beat moves to the state stage in that cycle.
8. A forward or read needs a free entry, or a victim together with room in
   its port's write-back buffer. A read evicts its victim in the cycle in which
   the bank grants it, which reserves the entry. A forward evicts in its own
   cycle. A miss that cannot get an entry waits and does not request the
   bank.
9. The victim is never the entry of the beat in its port's state stage, and
   never the entry of the connection whose beat waits, not behind, in the
   other port's lookup stage.
10. An evicted entry goes to a write-back slot that was free at the start of
    the cycle, or to the slot that a forward from the same write-back buffer
    empties for this port in that cycle. A slot emptied in a cycle by a bank write
    or by the other port's forward is refilled in the next cycle at the
    earliest.
11. Each bank takes one access per cycle, in this priority: the clear sweep,
    then a write-back, then the read of port 0, then the read of port 1.
    When write-backs of both ports wait for one bank, the port whose
    write-back lost the previous such contest goes first, else port 0. A
    write-back and a forward of the same slot may happen in the same cycle.
12. A ``CONN_CTRL`` write is a beat of the connection in ``rx_conn`` and
    takes the same path as payload, in its port's order. Rules 2 and 5 order
    it against payload of that connection on the other port by acceptance,
    with port 0 first in a tie.

An entry is given up only by a forward to the other port (rules 5 and 6) or
by an eviction (rules 9 and 10). An entry whose beat is still in the state
stage is never given up, so no update is lost and no write-back or forward
takes a state that a beat is still changing.

Cases
~~~~~

Each case below was a counterexample of an earlier set of rules. A, B and C
are connections of one bank and D one of the other bank, and every beat
misses unless stated.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - failure without the rule
   * - P1 (rule 2)
     - Port 1 accepts a beat of A. In the next cycle, while port 1's read is
       in flight, port 0 accepts the next beat of A.
     - Both ports read A's row and two copies exist.
   * - P2 (rule 5)
     - Port 1 accepts a beat of A. Port 0 accepts the next beat of A in the
       cycle in which port 1's read data arrives.
     - Port 0 forwards A from port 1's cache while port 1's beat is in its
       state stage, and port 0's beat reads the state without that beat.
   * - P3 (rule 9)
     - Port 1 accepts beats of A, B and C back to back with a full cache.
     - C's read evicts B's entry while B's beat is in the state stage, and
       B's update is lost.
   * - P4 (rule 9)
     - Port 1 accepts beats of A, B and C back to back. Port 0 accepts the
       next beat of A in the cycle in which C's beat enters port 1's lookup
       stage.
     - Port 1 evicts A in the cycle in which port 0 forwards it, and A has
       two copies.
   * - P5 (rule 10)
     - Port 0 holds B in write-back slot 0. In one cycle the bank writes B
       back from that slot, port 1 forwards B from it for a new beat of B,
       and port 0 evicts A for a read of D.
     - A is placed in slot 0 and port 1's forward removes it, so A is lost.

Case P5 needs four connections, two in each bank, and was found by a run
with ``CONNS`` set to 4. With rule 10 in place that size passes with 1,200,451
states in 893 s on two threads, with the victim fixed to the lowest allowed
entry. It is too slow for ``make model``, which runs three connections.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model leaves out the contents of the state (phase, bytes left, CRC32C,
transfer tag, digest enables, error bit) and treats every beat, pass and
``CONN_CTRL`` write as one update of a counter. The alarm stall only holds
``rx_ready`` low, which the model covers as cycles without an accepted beat.
Four entries per cache and four banks are not run. Fairness under a source
that keeps one port busy forever is not checked, since deadlock is checked
as the reachability of an empty pipeline.

Slice slot context pipeline
---------------------------

The model ``slice_context.m`` contains the context pipeline of one
``rxe_slice``: its slot context cache, write-back buffer, command state, slot
word and park word rows, the command load path and the completion that frees
a slot.

.. list-table::
   :header-rows: 1

   * - item
     - model
     - design
   * - slots
     - 3
     - 256
   * - context cache entries
     - 2
     - 2
   * - write-back buffer entries
     - 1
     - 1
   * - payload beats per command
     - 2
     - up to the command's length
   * - command state, slot word and park word rows
     - one single-port unit, read data in the next cycle
     - one 256x128, one 256x64 and two 256x128, accessed at the same
       address in the same cycle

Each cycle the gearbox may present a beat of any slot and the command port a
beat B for any slot. A presented beat stays until it is taken. A command
whose last beat has passed the park stage finishes, and at any later time
its completion is posted, which frees the slot. Beats of an idle slot and
beats beyond the command's last are taken and change nothing. Victims are
chosen freely among the entries that the rules allow. A load marks every
other copy of its slot stale, and a stale copy that is read or written back
is an error.

The model checks these properties:

* Ownership: a slot has at most one copy in the cache, the write-back buffer
  and the read data, and while it has none its rows are defined.
* Data: every beat reads, in the context stage, the newest command state and
  slot word of its slot's current command, and, in the park stage, the park
  word that the previous beat of that command wrote. Every copy out of the
  rows is the newest.
* No stale write-back: a write-back never holds a command that a load has
  replaced.
* Completion: a posted completion frees only the command that finished.
* Bounded wait: a slot write waits at most five cycles, apart from a load's
  wait for the completion of its slot under rule 6.
* Deadlock: from every state, a state with nothing presented, in flight or
  waiting can be reached.

Pipeline
~~~~~~~~

The lookup stage is the input register. The context stage reads the entry's
command state and slot word, applies the beat and writes them back into the
entry at the end of the cycle. The park stage follows and reads and writes
the entry's park word. In the RTL the park word is written later than one
cycle after the context stage, and every stage from the context stage to the
park write counts as the park stage in the rules. Beat A of a command is held
in a register and touches no table, and beat B starts the load. The load and
the free of a completed command are both slot writes.

Rules
~~~~~

1. The lookup stage takes a beat when it is empty or its beat moves on in
   that cycle, and not during the clear sweep.
2. Slot writes go through one path, one per cycle, and a free goes ahead of a
   load.
3. A slot write for slot S waits while a beat of S is in the context stage
   or the park stage, and while a read of S has been granted and its data
   has not yet been placed in an entry.
4. While a slot write for S is waiting or being applied, a beat of S in the
   lookup stage neither hits nor requests a read. A beat whose read has
   already been granted still takes its data.
5. A slot write for a slot in the cache writes the entry at the end of the
   cycle: a load writes the new command with the slot word cleared, and a
   free marks the slot idle. Otherwise it writes the command state and slot
   word rows. It never writes the park word, because a cleared slot word
   marks it empty.
6. A load waits while its slot's command has finished and its completion
   has not been posted, for example because it waits for room on the status
   port. The completion is then applied before the load by rule 2, and a
   load never drops a completion.
7. A beat that hits moves to the context stage. On a miss, a slot in the
   write-back buffer is taken back from it, swapping with the victim, without
   a row access. Otherwise the three rows are read in one cycle, and in the
   next cycle the data goes into the entry reserved for it and the beat moves
   to the context stage.
8. A miss needs a free entry, or a victim and an empty write-back buffer. A
   read evicts its victim in the cycle in which it is granted.
9. The victim is never the entry of the beat in the context stage, never the
   entry of a beat in the park stage, and never the entry of the slot that a
   slot write updates in that cycle.
10. The rows take one access per cycle, in this priority: the clear sweep,
    then the write-back, then a slot write, then a read. A write-back writes
    all three rows of its slot in one cycle.
11. A read is requested only for a slot that is neither in the cache nor in
    the write-back buffer.

The write-back buffer therefore holds a slot for at most one cycle, and a
load of a slot in it waits for its write-back and then writes the rows, so
no write-back needs to be cancelled. A load into a slot in the cache updates
the entry, and the rows stay stale until the entry is evicted.

Cases
~~~~~

Each case below was a counterexample of a set of rules that lacked the rule
named. A, B and C are slots, and every beat misses unless stated.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - failure without the rule
   * - S1 (rule 4)
     - A load of A waits while beats of A arrive back to back.
     - Each beat of A hits and keeps A busy, and the load never goes in.
   * - S2 (rule 3)
     - A is loaded and gets its two beats. A second load of A arrives while
       the last beat is in the park stage.
     - The load clears the entry, then the old beat writes its park word,
       and the new command's first park word is the old command's.
   * - S3 (rule 9)
     - Beats of A, B and C arrive back to back. A load of A arrives in the
       cycle in which C's read is granted and evicts A.
     - The load updates the entry as it leaves, and the write-back holds the
       old command of A.
   * - S4 (rule 9)
     - Beats of A, B and C arrive back to back.
     - C's read evicts B's entry while B's beat is in the context stage, and
       B's update is lost.
   * - S5 (rule 9)
     - B is loaded. Beats of A, B and C arrive back to back.
     - C's read evicts B while B's beat is in the park stage, and B's park
       word is lost.
   * - S6 (rule 5)
     - A beat of A brings A into the cache, then A is loaded.
     - The load writes only the rows, and the entry keeps the old command.
   * - S7 (rule 6)
     - A is loaded and gets its two beats. A is loaded again before its
       completion is posted.
     - The old command's completion frees the new command.
   * - S8 (rule 10)
     - Beats of A, B and C arrive back to back, and C's read evicts A. A load
       of A arrives in the next cycle.
     - The load writes A's rows before the write-back, which then writes the
       old command over the new one.
   * - S9 (rule 3)
     - A beat of A misses. A load of A arrives in the cycle in which the read
       data returns.
     - The load writes the rows, and the entry takes the old command from the
       read data.
   * - S10 (rule 2)
     - A is loaded and gets its two beats. Its completion is posted in the
       cycle in which a new load of A arrives.
     - The load goes first and the completion frees the new command.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model leaves out the contents of the context (addresses, tags, guard,
offsets, sticky verdict bits), the connection and DATAO checks, and the AXI
side, which the message model covers. Offset and verdict beats are treated
as payload beats. Fence beats are left out, so the lookup stage takes a
command operation without waiting for the payload accepted before its beat
B, and the bounded wait does not count that wait. The command state, slot
word and park word rows are one
unit, because the design accesses them together, and the stages between the
context stage and the park write are one stage.

Command life
------------

The model ``command_life.m`` follows the commands of one slot from their
load to their completion as messages between the host, two connections that
send H2CData PDUs for the slot, the slice, the AXI fabric and the sensor
alarm. Each unit is a state machine, and a message that its state does not
expect is an error.

.. list-table::
   :header-rows: 1

   * - item
     - model
   * - slots
     - 1
   * - connections sending PDUs for the slot
     - 2
   * - blocks per command, one per PDU and one burst each
     - 2
   * - beats B from the host (loads and lone beats B)
     - 2
   * - B responses other than OKAY
     - 1
   * - status words waiting for the host
     - 2

The host sends a load (beat A and beat B) for either connection, or a lone
beat B, at any time. Beat A is held in the slice and changes nothing until
its beat B, so the model sends the two as one message. Each connection sends
PDUs one after the other, each as an offset beat with any DATAO from 0 to 2,
a payload beat and a verdict (good, digest error or abort). A PDU whose
header fails after its offset beat ends with an abort verdict and no
payload. An abort closes the connection until software opens it again. The
alarm rises and falls at any time, and while it is high the connections send
nothing and the slice raises no new burst. A burst already raised stays
raised until the fabric takes it. The fabric returns B responses in order.

The model checks these properties:

* Every command completes exactly once, or is replaced by a load and never
  completes. No completion is lost, duplicated or given for a replaced
  command.
* A command that has ended or taken its last verdict is never replaced.
* A completion comes only after the B responses of all the command's bursts,
  and, unless an ending code ended the command, after the verdict of the PDU
  that carried its last block.
* A write error is reported only by the command whose burst got it.
* The completion code is the highest cause in the interface's priority order.
* No status word is posted without room.
* No offset beat arrives inside an open PDU.
* Deadlock: from every state, a state with no live command, no burst and no
  status word left can be reached.

Rules
~~~~~

1. A load waits (``cmd_ready`` low) while the slot has bursts that are not
   yet issued or whose B responses are not in. The B responses of a
   replaced command therefore never reach the new one. Every beat B also
   waits while the slot's command has ended or has taken the verdict of the
   PDU that carried its last block, until its completion is posted, so a
   load that follows a command's last PDU never replaces it.
2. A load clears the PDU state of the slot. Later beats of a PDU that was
   open under the replaced command, its verdict included, find no open PDU
   and are dropped without a word.
3. A lone beat B for a slot with a live command ends that command with
   ``COMMAND_ERROR``. For an idle slot it posts one ``COMMAND_ERROR``
   completion word by itself, and the slice takes it only when a status word
   can be posted.
4. A beat of an idle slot is dropped, and a verdict beat then posts a
   ``SLOT_IDLE`` reject. A beat of a live slot whose connection differs is
   dropped, and a verdict beat then posts a ``CONN_MISMATCH`` reject. A beat
   of the command's connection after an ending code is dropped without a
   word. A verdict beat is taken only when a status word can be posted.
5. An offset beat opens the PDU when DATAO equals the running offset, and
   otherwise ends the command with ``OFFSET_ERROR``. A payload beat outside
   an open PDU is dropped. A payload beat after the last block ends the
   command with ``LENGTH_ERROR``.
6. A verdict closes the open PDU and sets the sticky digest-error or abort
   bit. The verdict of the PDU that carried the last block completes the
   data. An abort verdict ends the command, because its connection is closed
   and the rest of its data cannot arrive.
7. Every B response is counted against the slot, and one other than OKAY
   sets the write error, also after an ending code.
8. The command completes when its bursts are all issued and answered and
   either the data is complete or an ending code has ended it. The code is
   taken from the sticky bits and ending causes in the interface's priority
   order, and the slot is then idle.
9. During the alarm no new burst is raised, and a raised burst stays raised
   until it is taken.

Cases
~~~~~

Case M1 was a counterexample of the first set of rules, and the others are
counterexamples of sets that lacked the rule named. X and Y are the two
connections.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - failure without the rule
   * - M1 (rule 3)
     - More lone beats B arrive for the idle slot than the status queue
       holds, while the host takes no status word.
     - The last ``COMMAND_ERROR`` word has no room and is lost.
   * - M2 (rule 4)
     - Two lone beats B fill the status queue of the idle slot, and then
       the verdict of a PDU of X arrives.
     - The ``SLOT_IDLE`` reject word has no room and is lost.
   * - M3 (rule 1)
     - A command on X writes its first block. The slot is loaded again
       before the burst's B response, which then returns SLVERR.
     - The new command completes with ``WRITE_ERROR`` for a write that was
       not its own.
   * - M4 (rule 8)
     - A command on X receives both blocks. Its last PDU's verdict has not
       arrived when the B responses are in.
     - The command completes ``GOOD`` before its last verdict, which could
       still be a digest error.
   * - M5 (rule 8)
     - A command on X writes its first block, and a lone beat B ends it
       before the burst's B response.
     - The ``COMMAND_ERROR`` completion comes before the B response.
   * - M6 (rule 2)
     - X's offset beat opens a PDU of a command on X. The slot is loaded for
       Y, and Y's first offset beat arrives.
     - Y's offset beat finds the old PDU still open.
   * - M7 (rule 1)
     - A command on Y ends with ``OFFSET_ERROR``, and the slot is loaded
       again before the completion is posted.
     - The load replaces a command that has ended, and its completion is
       lost.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one slot, so it leaves out the order of completions between
slots and the status merge. Blocks, bursts and PDUs correspond one to one,
so bursts split at 4 KB pages and PDUs that carry several blocks are not
modelled. Offset beats that carry DATAO in several parts are one beat.
Reject words are checked only for room, not counted against PDUs, because
whether a PDU of an ended command gets a ``SLOT_IDLE`` reject depends on
whether its verdict arrives before or after the completion.

The model differs from the RTL in four points. A load waits for the
slot's bursts, where the RTL keeps a replaced command's B responses apart
by stale bits on its bursts. The verdict of a PDU that was open at a load
is dropped without a word by rule 2, where the RTL posts a reject word for
it (interface, Payload and protection information). A write error counts as an end, so a load waits for
the completion, where in the RTL such a command ends only at its next beat
and a load before that beat replaces it. The wait of every beat B for its
fence beat is left out.

Results
-------

A clean ``make model`` gave these figures on three threads, 225 s in all
including translation and compilation.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - ``parser_state.m``
     - 37,083
     - 1,761,096
     - 54 s
     - no error
   * - ``slice_context.m``
     - 680,510
     - 6,789,706
     - 71 s
     - no error
   * - ``command_life.m``
     - 7,915,614
     - 40,859,022
     - 88 s
     - no error
