Integration note
================

Hagenia-RXE is one hard block of 377.406 x 490.59 um on ASAP7, clocked at
714 ps. It holds the parser (``u_parser``, 66.15 x 488.43 um) on its west
edge, four slices (``u_slice_0`` to ``u_slice_3``, 221.508 x 108.27 um) on
its east side, a column of eight SRAMs of its own between them, and the
thermal sensor ``u_sensor`` between the second and the third slice.
``make handoff`` writes the views of every level from its final layout, and
reads them back in the timer.

Outline and pins
----------------

Every signal pin stands on the die's edge. The south edge has none.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - signals
   * - west
     - M4
     - 1,064
     - the two input streams ``rx0_*`` and ``rx1_*`` (valid, 512 data,
       bytes, connection, configuration flag, ready)
   * - east
     - M4, M6
     - 1,433
     - the four AXI write ports ``axi0_*`` to ``axi3_*`` on M4, and ``clk``
       on M6 at (377.256, 245.264) um
   * - north
     - M5
     - 294
     - ``cmd_*``, ``sts_*``, ``rst_n``, ``scan_en``, ``scan_in[47:0]`` and
       ``scan_out[47:0]``

Clock and reset
---------------

``clk`` enters at the middle of the east edge and drives one tree per level.
The hand-off constraints of every level limit the transition on clock paths
to 70 ps in both modes (``set_max_transition -clock_path``), and every pin of
every tree meets it at SS, TT and FF. A clock that chip integration brings
to ``clk`` must meet the same limit at the pin.
Each level's port delays count from the mean clock arrival at its own
registers, and the port registers stand within a few picoseconds of that
mean (port skew 25.3 ps at the top, 10.0 ps in the parser and 10.6 ps in
the slice, sign-off's figure). The hand-off constraints carry the arrival at
each corner as numbers. The table gives the mean insertion delay of each
level's registers, which is also that of its port registers within the port
skew.

.. list-table::
   :header-rows: 1

   * - level
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``rxe_top``
     - 413.3
     - 325.5
     - 279.3
   * - ``rxe_parser``
     - 256.8
     - 200.6
     - 171.2
   * - ``rxe_slice``
     - 239.0
     - 183.1
     - 153.3

The figures are the mean register clock arrivals of the record sign-off run of commit c8c3ab5, each level timed alone from its own clock pin. ``rst_n`` is asynchronous and must be held low for at least
8 cycles of a running ``clk``. No port accepts a transfer from the fifth
rising edge after it falls until the 256-cycle clear sweep after its rise
has ended. The ``awvalid`` and ``wvalid`` pins of the AXI ports are gated
with ``rst_n`` itself and are low from one clock period after its fall. That
path, from the north ``rst_n`` pin to the east pins, is bounded by a one-period
maximum delay in the hand-off constraints. A maximum delay to an output pin
is held against that pin's output delay alone. The hand-off output delays
already have the clock arrival taken from them, so the bound to the output
pins is written as the period less the same arrival, and the pins must still
be reached within one period less their output budget.

Power
-----

``VDD`` and ``VSS`` come in on M9 bumps of 16 um on a 43.2 um pitch for each
net, none over the sensor's ring (x 209.464 to 243.464 um, y 231.295 to
259.295 um), as ``signoff/rxe_top.bumps.toml`` lists them. The sensor's quiet
pair has one bump point each on the quiet M9 straps at the sensor's
mid-height: ``VDDQ`` at (215.464, 245.295) um and ``VSSQ`` at
(218.664, 245.295) um.

.. list-table::
   :header-rows: 1

   * - level
     - power at TT (mW)
     - static drop
   * - ``rxe_parser``
     - 103.4
     - 0.96%
   * - ``rxe_slice`` (each)
     - 47.9
     - 0.98%
   * - ``rxe_top`` with all levels
     - 412.2
     - 1.42% ``VDD``, 1.36% ``VSS``

Power is that of the testbench's workload in the record sign-off run of commit c8c3ab5. The SRAMs and the sensor have typical-only views, so the power and
drop figures are estimates.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - keep-out clearance round the sensor
     - 5 um ring free of cells and of M1 to M4
     - ring clear: "5.0 um ring free of cells and of M1 to M4"
     - floorplan check, record sign-off run of commit c8c3ab5
   * - quiet-rail static IR drop
     - 2%
     - 0.24% ``VDDQ``, 0.21% ``VSSQ`` (sign-off: 0.26%, 0.23%)
     - quiet-rail check, record sign-off run of commit c8c3ab5
   * - alarm to stall
     - 3 cycles
     - 3 cycles
     - testbench alarm run, record sign-off run of commit c8c3ab5

Hand-off views
--------------

Each level's folder under ``handoff/`` holds its GDS, a LEF abstract,
Liberty at SS, TT and FF, the final netlist, SPEF for each corner and SDC for
each mode (``func``, ``shift``) at each corner. The top's GDS holds the
partitions' GDS and the sensor's abstract, and the top's folder also holds
the sensor's views from their generator. The SRAMs have no layout, so their
GDS cells are empty and their LEF abstracts stand in for them. The kit's
extraction rules hold one process corner, so the three SPEF files of a level
are the same extraction. Each Liberty view is written in a session of its own
from the constraints without port drivers, on that extraction of the routed
layout. ``readback.txt`` records the
read-back and the checksum of every file.

Sensor views
------------

``scripts/sensor_views.py`` writes the sensor's views into
``views/sensor`` (``make views``), and ``make handoff`` copies them into the
top's folder. They are written from these figures:

.. list-table::
   :header-rows: 1

   * - view
     - figures
   * - LEF
     - 24 x 18 um; signal pins on the west edge on M5, from north to south
       ``trim[3:0]``, ``clk``, ``alarm``, ``temp[9:0]``, 8 M6 tracks apart;
       ``VDDQ`` and ``VSSQ`` as M6 stripes of 0.544 um across the body
   * - Liberty (SS, TT, FF)
     - clock-to-output of ``alarm`` and ``temp`` 95 ps and output
       transition 30 ps at every corner; ``trim`` setup 45 ps and hold
       15 ps to ``clk``; 2 fF on every pin; 20 fF load limit on the outputs;
       1.5 mW from the quiet pair. The 95 ps, 45/15 ps, 2 fF and 1.5 mW are
       the analog team's figures; the output transition and load limit are
       the project's, since none were given
   * - GDS abstract
     - the outline and the LEF's pin shapes on M5 and M6, with their labels
   * - behavioural model
     - ``rxe_sensor_model.sv``: the alarm and temperature outputs driven
       from the testbench's stimulus package, registered on ``clk``

Open items
----------

Every level has ``SIGNOFF PASS`` at the release bars in the release run of
release 1.1 (commit c075c47, tag ``release-1.1``), which orders command loads
through the parser (load marks) and limits clock paths to 70 ps, and
``signoff/pending`` is empty. The figures of this note come from the record
run of commit c8c3ab5, which differs in documents and records only and gave
the same layouts. Release 1.0 (commit 25d24dc) is the design before those
changes.
