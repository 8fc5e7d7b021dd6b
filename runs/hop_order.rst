Beat order of a connection that changes port
=============================================

A stress run sends ten connections' commands (4 blocks of 512 bytes, some
behind a PDU of another type, data in H2CData PDUs of 100 to 900 bytes) in
bursts of 1 to 400 bytes on a port drawn at random, so the connections move
between ``rx0`` and ``rx1`` all the time, while each slice's ``awready`` and
``wready`` are held in 30% of the time. It is the testbench run
``hop_order``, outside the run list, and ``make bench-hop-order`` runs it at
seeds 1 to 40. On the RTL of commit dcd51ef it fails at 8 of the 40:

.. code-block:: text

   hop order fails at seeds 5 10 21 25 32 34 35 40
   seed 32: ERROR cycle 1514 test hop_order (start): axi3 command 4 byte 1767 (block 3, 207) expected 60 seen 24

The same run failed on the RTL before this round's repairs, at other seeds.
Host memory receives a run of bytes of one beat in the place of the beat
before it. The interface requires the order of a connection's bytes across
ports to be the order of acceptance, so this is a fault of the RTL.

Cause
-----

At seed 32, connection 217 (slice 3, slot 169) has a 38-byte beat accepted
on ``rx1`` at cycle 1283 and its next beat, 5 bytes, on ``rx0`` at 1284,
which is a legal change of port. Port 1 pushes the older beat into its
output queue at 1297, and port 0 the newer one into its own at 1305, while
slice 3's gearbox credit is 0 behind the held AXI writes. From 1306 both
queue heads name slice 3. The credit returns at 1388, both heads are ready,
and the output unit's alternating grant for two heads of one slice
(``favor1`` in ``rxe_parser_output``) gives port 0 the turn, so the newer
beat issues first. The gearbox packs beats in the order they arrive, and
the W beats at 0x6120a460 and 0x6120a480 carry the 5-byte beat ahead of
the 38-byte one. Every stage after the gearbox matches its input byte for
byte, and the testbench's slave records what the W beats carry.

The checks of the input stage keep a connection's order only until its
older beat has reached its own port's output queue: the input slot marks
hold a newer beat while the older one is in the other port's input slots,
and the connection's state moves to the other port only once the older beat
has left stages B to K. Nothing orders the two output queues.

Mend, not made in this round
----------------------------

Each output queue slot would get a mark for each slot of the other queue
that holds a beat of the same connection when it is pushed, cleared when
that slot pops, and a head would wait while its mark is set (8 flops and
four 10-bit compares). On a copy of the RTL with that change the stress run
passed at seeds 1 to 150, and at 1 to 80 with AW and W held together, the
whole bench passed and the workload figure stayed at 0.9018. The change was
not synthesized or timed and is not in the RTL, so the run stays a listed
miss in ``signoff/pending``.
