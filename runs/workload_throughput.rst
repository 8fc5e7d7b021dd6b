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
own tests, so the slices were not the limit. A probe inside the gearbox
then showed that the SRAMs were not the limit either. Each H2CData run
starts 28 bytes into a beat, so it leaves a 4-byte tail in every 64-byte
entry, and the packing stage spent two extra cycles per entry moving that
tail into a carry register and waiting. The gearbox sent 16 bytes a cycle.

The fix keeps the tail in the packing register and shifts the run's next
entry in behind it in the cycle in which the last full beat leaves. The
gearbox's output was then valid in every cycle of the probe window.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - write_bytes_per_cycle
     - 64.964
     - 128.000
   * - write_ratio
     - 0.5075
     - 1.0000 (0.9963 with four commands per slice)
   * - segment_write_bytes_per_cycle
     - 60.785
     - 90.7
   * - gearbox cells, synthesized alone
     - 19,758
     - 14,221

In the workload the gearboxes run buffered at exactly their full SRAM
bandwidth, so a disturbance is recovered only when the input pauses. The
segment-run figure is over all four slices: each port alternates between two
slices from segment to segment, and each gearbox takes about 30 bytes a
cycle while it receives a run.
