Workload throughput
===================

The testbench's sustained workload (+test=workload) sends long H2CData PDUs
(DATAL 65,024, both digests) on both ports, each port alternating beat by
beat between connections of two slices, with 512-byte blocks, aligned
buffers and always-ready AXI slaves. The locked goal is a write ratio of at
least 0.98 of 4 x ``SLICE_BYTES`` per cycle.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - write_bytes_per_cycle
     - 64.964
   * - slice_bytes
     - 32
   * - write_ratio
     - 0.5075
   * - rx_bytes_per_cycle
     - 64.0
   * - segment_write_bytes_per_cycle
     - 60.785

A per-cycle probe of the top showed every slice's ``in_ready`` high, while
each gearbox's output was valid in only about half the cycles. The parser's
credits for the gearboxes stood at 0 to 3 of 64, so both ports accepted two
beats in every four cycles. Each gearbox receives a 64-byte beat about every
other cycle and must send 32 bytes a cycle, which is exactly the bandwidth
of its two single-port SRAMs once it buffers. The gearbox falls into
buffered mode and then serves about half of that, so it never leaves it.

The slices alone kept their W channels busy 99.95% of the cycles in their
own tests, so the slices are not the limit. The gearbox's SRAM schedule is
being reworked so that a buffering gearbox keeps both SRAMs busy and
returns to the bypass when it empties. The run after that fix is not yet on
record.
