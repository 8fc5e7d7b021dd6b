Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran on a fresh clone of
commit 3a57a0b, with an empty build folder, on this machine (15 cores,
47 GB). It synthesized every level, laid out the parser and the slice to GDS,
built their views, laid out the top (its ECO stage included), ran
``signoff run`` whole on each level in both modes, and then the project's
own checks. It took 2 hours 56 minutes: layouts 18 minutes, sign-off of the
parser 36, the slice 19 and the top 86, and the own checks 18. Flows ran at
4 threads (``THREADS``, pinned) and sign-off at 8. The layouts came out the
same as those built step by step in the main build folder (the top's
``final.def``, ``final.v`` and ``final.spef`` have equal checksums).

The run ended with exit 2, because one of the project's own checks failed
(clock slew at the top, below). The console log lost its first part: the
file was cut during the own checks, so the sign-off lines are taken from
each level's ``report.json`` (runs/signoff/), and the own checks that ran
before the cut are read from their reports.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (ps)
     - hold (ps)
     - power (mW)
     - cells after synthesis
   * - ``rxe_parser``
     - ``SIGNOFF PASS`` (27 passed)
     - +21.0
     - +5.8
     - 99.3
     - 88,224
   * - ``rxe_slice``
     - ``SIGNOFF PASS`` (27 passed)
     - +17.4
     - +0.4
     - 46.7
     - 44,797
   * - ``rxe_top``
     - ``SIGNOFF OPEN``: all passed but ``electrical`` (the
       ``port_buffers`` ``tool:`` row)
     - +8.0
     - +9.4
     - 400.5 (all levels)
     - 69,550

The top's static drop is 1.38% on ``VDD`` (9.65 mV at ``u_slice_0``) and
1.33% on ``VSS`` (9.34 mV at ``u_slice_2``) against its 1.5% share; the
quiet pair 0.26% and 0.23%. Its clock-pin slew at TT is 58.3 ps (limit 60),
port skew 8.7 ps at SS, and drc and lvs pass. The port-buffer item reads
2,440 ports meeting logic with no buffer between, as before: these ports are
the partitions' own pins, whose buffers stand inside the partitions.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock slew (every clock-tree pin, every corner and mode)
     - parser and slice pass; top **fails** at TT: 3 clock pins of
       ``g_gearbox[0]`` registers at 60.04 to 60.06 ps against 60 ps, on
       the flow's extraction (sign-off's own extraction reads 58.28 ps at
       the worst pin); SS and FF pass
   * - floorplan rules (utilization, channels, sensor and ring, pins,
       orientation, chains, layers)
     - pass; widest channel 4.43 um, sensor at (0.6001 W, 0.5000 H)
   * - SLVT share
     - parser 6.8%, slice 8.0%, top 9.3%
   * - quiet-rail drop
     - 0.24% ``VDDQ``, 0.21% ``VSSQ``
   * - testbench
     - 10 runs pass
   * - alarm to stall
     - 3 cycles
   * - scan shift, four-state reset
     - every level passes
   * - flat timing
     - no miss in either mode (below)
   * - self-tests of the checks and netlist simulations
     - each fails on its bad inputs, as it must

The top's clock slew at those three pins was 44.2 ps on the layout of
commit 614c159, before the M7 pairs moved (top grid record). On the new
layout all three hang on one leaf buffer behind a gearbox clock gate::

  clkbuf_leaf_7__024317_  BUFx12f_ASAP7_75t_SL at (112.968, 359.100)
    64 clock pins, 122.8 um of wire, the three slow pins at y 317.8 to 319.1 um

The tree builder clustered 64 pins round a buffer that stands 40 um from
some of them. A fix (a smaller cluster for the gated branches, or an ECO
that splits that leaf) changes the top's layout and needs a new whole run of
the top, which did not fit in this session. It stays listed in
``signoff/pending`` as ``clock-slew-rxe_top``.

One such fix was tried in a work folder and not kept: the top's tree built
with ``-sink_clustering_max_diameter 30`` added to its ``CTS_ARGS``. The
top's flow then took 5.5 minutes; its ECO stage mended -1.3 ps with 6
rerouted nets, and the flow's final report read -2.2 ps setup and +2.6 ps
hold. The project's clock-slew check read 34.9 ps at the worst TT clock pin
(limit 60) and passed at every corner and mode, and sign-off's partial run
(``--only clocks,slack``) passed both: clock-pin slew 34.0 ps at TT, setup
+4.4 ps, hold +3.4 ps. Its drop, drc, lvs and the other checks were not
run. The layout is not committed; the next whole run of the top is where it
can be taken in.

Flat timing
-----------

The assembled design, timed flat with every level's extraction, has no
setup or hold miss in either mode. The worst crossings, mode func (ps)::

  u_slice_1  in  setup      19.9  axi1_wready -> u_slice_1/u_axi.data_skid_select[4]$_SDFFE_PP0P_/D
  u_slice_3  out setup      24.6  u_slice_3/u_axi.axi_awaddr[32]$_DFFE_PP_/QN -> axi3_awaddr[32]
  u_parser   out setup      31.3  u_parser/u_output.pd1_valid$_SDFF_PP0_/QN -> u_steer1.out_data[13]$_DFFE_PP_/D
  u_slice_2  in  hold        7.8  axi2_wready -> u_slice_2/u_axi.axi_wdata[144]$_DFFE_PP_/D
  u_slice_3  in  hold        8.0  axi3_wready -> u_slice_3/u_axi.axi_wdata[144]$_DFFE_PP_/D
  u_parser   in  hold       20.9  rx0_bytes[1] -> u_parser/u_input0.pin_bytes[1]$_DFF_P_/D

Paths and power that touch the SRAMs rest on typical-only views, and the
figures that rest on them are estimates.
