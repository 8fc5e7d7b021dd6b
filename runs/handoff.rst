Hand-off views and their read-back
==================================

This record is a draft. Its figures come from a test of ``make handoff`` on
the final layouts of commit 800ee29 (those of commit 3a57a0b's whole sign-off
run, which the later commits left unchanged), at 2 threads, with the flow's
outputs protected by ``make -o``. They are to be replaced by those of the
closing run. The table below is written by ``scripts/handoff_table.py`` from
``readback.txt``.

Method
------

``make handoff`` writes each level's views from its final layout into one
folder a level, then reads every level back into OpenSTA, one mode and
corner a session: the netlist, the Liberty of the cells, the SRAMs, the
sensor and the partitions' hand-off views, the level's SPEF and one
hand-off SDC. Each session runs ``check_setup`` and reports slack, which is
held to that of the project's own constraints on the same layout (read in
OpenROAD while the hand-off SDC is written).

The project's constraints count the port delays from the clock's arrival at
the register nearest the mean arrival, through a procedure that the sign-off
command provides. The hand-off SDC holds that arrival as numbers instead, one
file a mode and corner. OpenSTA takes the reference pin's late arrival for a maximum delay and
its early arrival for a minimum one, and an output's delay counts back from
it, so the numbers are written the same way. Slack then came out equal to the
project's constraints in every session.

The kit's clock gates carry a condition on their clock arc (ENA or SE at 1)
under which OpenSTA passes no edge. In shift, with ``scan_en`` held high, the
registers behind the gates were then unclocked (16,350 unconstrained endpoints
in the slice at SS). The timer sessions read a copy of the sequential
libraries without that condition, as sign-off does.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - findings
     - unannotated nets
     - setup WNS (ps)
     - hold WNS (ps)
     - same as the constraints
   * - ``rxe_parser``
     - func
     - SS
     - 0
     - 0
     - 18.481
     - 15.012
     - same
   * - ``rxe_parser``
     - func
     - TT
     - 0
     - 0
     - 104.237
     - 11.249
     - same
   * - ``rxe_parser``
     - func
     - FF
     - 0
     - 0
     - 149.115
     - 5.186
     - same
   * - ``rxe_parser``
     - shift
     - SS
     - 0
     - 0
     - 3740.033
     - 15.012
     - same
   * - ``rxe_parser``
     - shift
     - TT
     - 0
     - 0
     - 3823.186
     - 11.249
     - same
   * - ``rxe_parser``
     - shift
     - FF
     - 0
     - 0
     - 3868.525
     - 5.186
     - same
   * - ``rxe_slice``
     - func
     - SS
     - 0
     - 0
     - 18.407
     - 18.645
     - same
   * - ``rxe_slice``
     - func
     - TT
     - 0
     - 0
     - 89.829
     - 14.481
     - same
   * - ``rxe_slice``
     - func
     - FF
     - 0
     - 0
     - 128.518
     - 2.105
     - same
   * - ``rxe_slice``
     - shift
     - SS
     - 0
     - 0
     - 3755.553
     - 18.645
     - same
   * - ``rxe_slice``
     - shift
     - TT
     - 0
     - 0
     - 3833.317
     - 14.481
     - same
   * - ``rxe_slice``
     - shift
     - FF
     - 0
     - 0
     - 3872.811
     - 2.105
     - same
   * - ``rxe_top``
     - func
     - SS
     - 0
     - 0
     - 6.034
     - 15.836
     - same
   * - ``rxe_top``
     - func
     - TT
     - 0
     - 0
     - 114.398
     - 12.131
     - same
   * - ``rxe_top``
     - func
     - FF
     - 0
     - 0
     - 150.720
     - 8.155
     - same
   * - ``rxe_top``
     - shift
     - SS
     - 0
     - 0
     - 643.136
     - 15.836
     - same
   * - ``rxe_top``
     - shift
     - TT
     - 0
     - 0
     - 667.406
     - 12.131
     - same
   * - ``rxe_top``
     - shift
     - FF
     - 0
     - 0
     - 679.440
     - 8.155
     - same

Every level passed in both modes at SS, TT and FF. At the top, ``check_setup``
reports the reset pin without an input delay and the reset synchronizer's
first stage without a clocked path, in every session. The constraints bound
``rst_n`` by a maximum delay alone, as their written reason says, and the
read-back accepts exactly these two. The top's GDS holds the parser, the
slice and the sensor with their shapes. The end of ``readback.txt``::

  rxe_top: There is 1 input port missing set_input_delay.
  rxe_top: There is 1 unconstrained endpoint.
  gds: rxe_parser 1296819 shapes
  gds: rxe_slice 718061 shapes
  gds: rxe_sensor 76 shapes

  Outcome
    rxe_parser PASS
    rxe_slice PASS
    rxe_top PASS

The read-back was also run on a copy of the slice's folder with three faults:
the command ports' delays taken out of the func SDC at SS, the project's setup
figure at TT raised by 5 ps, and the sensor's GDS in place of the slice's. It
failed with 254 findings at SS, slack that differed at TT and a GDS whose top
cell was ``rxe_sensor``.

The slack is that of the flow's extraction, which every hand-off SPEF holds.
Sign-off extracts on its own and read +8.0 ps of setup and +9.4 ps of hold at
the top, against +6.0 ps and +8.2 ps here, and +0.4 ps of hold in the slice
against +2.1 ps here.

The test took 27 minutes at 2 threads: 6 for the parser's folder, 4 for the
slice's, 8 for the top's and 9 for the read-back. Each SDC session reads the
layout and measures the clock arrival in 1 to 2 minutes. The first test
stopped at the top's constraints, whose exceptions met a recording wrapper
that OpenSTA's own line lookup could not parse. The top's folder and the
read-back were run again after the fix, and their times are those of the
second test.

Not checked
-----------

The LEF abstracts are not read back beyond their use by the top's views. The
SRAMs have no layout, so their GDS cells are empty. The sensor's GDS abstract
carries its write time, so its checksum changes with every run. The timing
model of the top leaves out the exceptions with ``-to`` (the scan outputs'
multicycle in func), so it is tighter there than the constraints.
