Partition ports
===============

Every partition port is registered inside the partition next to its pin.
Every level has ``clk``, ``rst_n`` (the synchronized reset, active low,
synchronous), ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` and
``stall`` (the sensor's alarm, registered at the partition's input).

rxe_parser
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rx0_*``, ``rx1_*``
     - in/out
     -
     - the top's input streams, wired straight to the die's pins, with the
       same names and meaning (valid, ready, data, bytes, conn, cfg); the
       parser's input registers are the pin registers
   * - ``pd0_valid``, ``pd1_valid``
     - out
     - 1
     - payload stream beat of port 0 or 1
   * - ``pdN_kind``
     - out
     - 2
     - 0 payload, 1 offset, 2 verdict
   * - ``pdN_data``
     - out
     - 512
     - payload bytes, left-aligned; for an offset beat, bits 31:0 hold
       DATAO bytes in their own lanes and bits 35:32 flag which of the four
       are present
   * - ``pdN_bytes``
     - out
     - 7
     - payload bytes in the beat, 1 to 64; 0 for offset and verdict beats
   * - ``pdN_slice``
     - out
     - 2
     - target slice (TTAG bits 9:8)
   * - ``pdN_slot``
     - out
     - 8
     - target slot (TTAG bits 7:0)
   * - ``pdN_conn``
     - out
     - 10
     - connection of the PDU
   * - ``pdN_verdict``
     - out
     - 2
     - on a verdict beat: 0 good, 1 digest error, 2 abort
   * - ``crd_return``
     - in
     - 4
     - one pulse for each gearbox entry freed, bit N for gearbox N
   * - ``load_mark``
     - in
     - 1
     - a load's beat B was accepted at the command pins in the cycle before
   * - ``load_slice``
     - in
     - 2
     - the slice of that load, read with ``load_mark``
   * - ``load_fence``
     - out
     - 1
     - the oldest outstanding mark has left: every beat accepted before it
       has left on ``pd0`` or ``pd1``, and no beat for its slice leaves in
       this cycle
   * - ``cfg_valid``
     - out
     - 1
     - a configuration request for the top's configuration unit
   * - ``cfg_ready``
     - in
     - 1
     - request accepted
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_tag``
     - out
     - 1, 16, 32, 8
     - the request's fields as they arrived
   * - ``cfg_event0``, ``cfg_event1``
     - out
     - 7
     - one pulse for each count of port 0 or 1, in the order of the counter
       registers (``HDGST_ERRORS`` bit 0 to ``BAD_BEATS`` bit 6); a port
       counts each kind at most once a cycle

A beat goes out on ``pdN`` only while the parser holds a credit for its
gearbox, and the parser never sends beats to the same slice on both streams
in one cycle. The parser starts with 64 credits for each gearbox. Each PDU
appears on its port's stream as its offset beats (one for each pass that
covers any of header bytes 12 to 15), its payload beats in order, and one
verdict beat, all with the PDU's slice, slot and connection. A PDU whose
header failed sends no verdict beat. Its earlier offset beats are ended by
an abort verdict beat.

The parser applies ``CONN_CTRL`` writes itself and passes other
configuration requests to ``cfg_``, in its port's order.

rxe_slice
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - gearbox stream handshake
   * - ``in_kind``
     - in
     - 2
     - as ``pdN_kind``, or 3 for a fence
   * - ``in_data``
     - in
     - ``8*SLICE_BYTES``
     - payload bytes, left-aligned; offset beats as on ``pdN``
   * - ``in_bytes``
     - in
     - 6
     - payload bytes, 1 to ``SLICE_BYTES``; 0 for offset, verdict and fence
       beats
   * - ``in_slot``, ``in_conn``, ``in_verdict``
     - in
     - 8, 10, 2
     - as on ``pdN``
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - in, out, in
     - 1, 1, 128
     - command beats, bits 127:126 zero
   * - ``sts_valid``, ``sts_ready``, ``sts_data``
     - out, in, out
     - 1, 1, 64
     - completion and reject words, bits 57:56 zero (the top fills in the
       slice)
   * - ``axi_*``
     - in/out
     -
     - the AXI4 write master, named as the top's ``axiN_*`` without the
       number

The gearbox packs consecutive payload beats of one slot into full
``SLICE_BYTES`` beats and sends a partial beat only before a beat of another
slot, an offset beat or a verdict beat. Offset and verdict beats keep their
order against payload of the same PDU.
