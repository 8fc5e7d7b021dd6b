Write throughput at 4,096-byte PDUs
===================================

The locked goal reads the workload's write ratio, at least 0.98 of
4 x ``SLICE_BYTES``. The workload run had sent one PDU of 65,024 bytes per
slice, where the cost of each PDU vanishes, and it reported 1.0000. The
Throughput section of the specification says the margin is small at PDUs of
4,096 bytes, so the run now sends 16 commands per slice with one 4,096-byte
PDU each (each port alternating beat by beat between two slices'
connections, full 64-byte beats, 512-byte blocks, 32-byte aligned buffers,
AXI always ready, B after one cycle, no digests). The long-PDU figures stay
in the same run under the prefix ``long_pdu_``.

.. list-table::
   :header-rows: 1

   * - RTL
     - write bytes per cycle
     - write ratio
     - long PDUs
   * - before the repairs of this round (commit c92cb97)
     - 106.4
     - 0.8316
     - 1.0000
   * - with the repairs (commit dcd51ef)
     - 115.4
     - 0.9018
     - 1.0000

Both rows are the bench's workload run of that commit. The goal stays
missed and is listed in ``signoff/pending``.

Cause
-----

A per-cycle trace of one steady-state PDU pair, made with counters added to
a copy of the bench and RTL of commit c92cb97 and not kept, followed the
beats through the parser's input, its pass stage F, the output queue, the
``pd`` stream, the gearbox and the AXI W channel. The slices were ready in
97 to 99% of cycles, no credit ran out, and the block split, the protection
insertion and the write master's bursts added no cycle. The cost was in
the parser port, in three parts:

- Each header takes a pass of four cycles in F, three more than a payload
  beat.
- F makes one ``pd`` beat per pass, so the verdict, the split of the beat
  that holds a PDU boundary and partial payload fragments add about 2.6
  beats per PDU on the stream that the port's two slices share.
- While one port's header passes kept a beat in its pin registers, the
  other port held ``rx_ready`` low whatever the connection, and its F ran
  empty. This was the largest part, about 11 cycles per PDU pair per port.

Each port carries 2 x 4,120 bytes (128.75 beats) per PDU pair, and each
slice needs 130 W cycles per PDU (4,160 bytes with protection fields). The
goal allows 132.65 port cycles per pair. Port 0 took 151 before. The third
part was a fault of its own (a beat held at one port stopped the other) and
is repaired in this round by holding back only the other port's beats of the
same connection, which gave the second row of the table.

What is left is about 140 port cycles per pair. The estimate of the trace
for the rest is 134 with a one-cycle header pass, and 132.75 with ideal
packing while offset and verdict keep beats of their own, which is still
short of the goal. Only verdicts carried with the last payload beat bring
it to about 131.75, with the slice's own limit of about 132 cycles per 130
W beats behind it. Both changes touch the parser's passes and output, the
``pd`` stream, the gearbox and the partition ports, so they need a new
round of both partitions and are not part of this one.

Not run
-------

The estimates of the last paragraph are counts from the trace, not runs of
changed RTL. The workload at 8,192 and 16,384-byte PDUs was measured only on
the instrumented copy (0.93 and 0.97 before the repair), not on the repaired
RTL.
