Flat timing across both levels
==============================

Verdict on negative slack
-------------------------

The script had exited 0 whatever the slack, though ``make signoff`` counts
it among the project's own checks. It now exits 1 when the whole design's
setup at SS or hold at FF is negative in ``func`` or ``shift``, and 2 when a
session's result holds no whole-design WNS. ``make flat-timing-selftest``
runs it once on a copy of the top's extraction with every wire resistance
50 times over, on the layouts of a working tree at commit 98da2aa (the
partitions and the top of the repairs of this round, the parser one RTL
change behind), and requires exit 1 with the FAIL verdict:

.. code-block:: text

   flat timing: func setup at SS misses by -7951.3 ps
   flat timing: func hold at FF misses by -1749.2 ps
   flat timing: shift setup at SS misses by -3636.7 ps
   flat timing: shift hold at FF misses by -1749.2 ps
   flat timing: FAIL
   flat timing selftest: the spoiled extraction fails as it must

Load marks run
--------------

``make flat-timing`` ran as one of the project's own checks of the record
run of commit aa199df (runs, load marks record), on that run's routed
layouts of every level, at 4 threads. The parser there is 66.15 um wide and
has the load mark pins (``load_mark``, ``load_slice``, ``load_fence``).
SRAM paths rest on typical-only views and are estimates.

.. list-table:: Whole design, load marks run
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - shift
     - 0.0
     - 0.0
     - 0.0
     - 0.0

No path misses in either mode. The worst crossing of each partition copy,
mode func (ps)::

  u_parser   in  setup      85.7  rx1_valid -> u_parser/u_input1.pin_seen$_SDFF_PP0_/D
  u_parser   out setup      51.9  u_parser/u_config.cfg_addr[14]$_DFFE_PP_/QN -> u_config.response_data[21]$_DFFE_PP_/D
  u_slice_0  in  setup      37.5  axi0_wready -> u_slice_0/u_axi.axi_wdata[44]$_DFFE_PP_/D
  u_slice_0  out setup      40.5  u_slice_0/u_axi.axi_wdata[105]$_DFFE_PP_/QN -> axi0_wdata[105]
  u_slice_1  in  setup      38.1  axi1_wready -> u_slice_1/u_axi.axi_wdata[44]$_DFFE_PP_/D
  u_slice_1  out setup      39.7  u_slice_1/u_axi.axi_wdata[105]$_DFFE_PP_/QN -> axi1_wdata[105]
  u_slice_2  in  setup      37.4  axi2_wready -> u_slice_2/u_axi.axi_wdata[44]$_DFFE_PP_/D
  u_slice_2  out setup      40.5  u_slice_2/u_axi.axi_wdata[105]$_DFFE_PP_/QN -> axi2_wdata[105]
  u_slice_3  in  setup      28.1  u_command_dist.g_stage[3].read_entry$_SDFFE_PP0P_/QN -> u_slice_3/u_command.beat[74]$_DFF_P_/D
  u_slice_3  out setup      41.0  u_slice_3/u_axi.axi_wdata[105]$_DFFE_PP_/QN -> axi3_wdata[105]
  u_parser   in  hold       23.5  rx0_conn[0] -> u_parser/u_input0.pin_conn[0]$_DFF_P_/D
  u_parser   out hold       27.6  u_parser/u_output.pd1_conn[1]$_DFF_P_/QN -> u_steer1.out_conn[1]$_DFFE_PP_/D
  u_slice_0  in  hold       24.2  axi0_wready -> u_slice_0/u_axi.axi_wdata[64]$_DFFE_PP_/D
  u_slice_0  out hold       32.1  u_slice_0/u_axi.axi_wdata[74]$_DFFE_PP_/QN -> axi0_wdata[74]
  u_slice_1  in  hold       23.4  axi1_wready -> u_slice_1/u_axi.axi_wdata[64]$_DFFE_PP_/D
  u_slice_1  out hold       28.8  u_slice_1/u_status.sts_data[63]$_DFF_P_/QN -> u_status_merge.g_stage[1].word[41]$_DFFE_PP_/D
  u_slice_2  in  hold       24.2  axi2_wready -> u_slice_2/u_axi.axi_wdata[64]$_DFFE_PP_/D
  u_slice_2  out hold       38.8  u_slice_2/u_axi.axi_wdata[74]$_DFFE_PP_/QN -> axi2_wdata[74]
  u_slice_3  in  hold       24.6  axi3_wready -> u_slice_3/u_axi.axi_wdata[64]$_DFFE_PP_/D
  u_slice_3  out hold       56.3  u_slice_3/u_axi.axi_wdata[74]$_DFFE_PP_/QN -> axi3_wdata[74]

The parser's load group reads +159.2 ps setup and +133.9 ps hold on its
inputs and +294.1 ps and +85.1 ps on its output in the assembled design.

Closing run
-----------

``make flat-timing`` ran as one of the project's own checks of the closing
sign-off run of commit 95880d4 (runs, closing sign-off record), on that
run's routed layouts of every level, at 4 threads, in about two minutes.
SRAM paths rest on typical-only views and are estimates. The release run of
commit 25d24dc (runs, release 1.0 record) ran it again on the same layouts,
and its report equals this one figure for figure; only the run times differ.

.. list-table:: Whole design, closing run
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - shift
     - 0.0
     - 0.0
     - 0.0
     - 0.0

No path misses in either mode. The top's own command port paths, which
read -5.8 ps here in the closing run of commit 509ea4b, are met, since the
top's ECO stage now reads the constraints again on its extracted wires. The
worst crossing of each partition copy, mode func (ps)::

  u_parser   in  setup      71.5  rx1_data[32] -> u_parser/u_input1.pin_data[32]$_DFF_P_/D
  u_parser   out setup      43.0  u_parser/u_config.cfg_addr[6]$_DFFE_PP_/QN -> u_config.response_data[27]$_DFFE_PP_/D
  u_slice_0  in  setup      38.6  axi0_wready -> u_slice_0/u_axi.axi_wdata[44]$_DFFE_PP_/D
  u_slice_0  out setup      29.3  u_slice_0/u_axi.axi_wdata[105]$_DFFE_PP_/QN -> axi0_wdata[105]
  u_slice_1  in  setup      37.9  axi1_wready -> u_slice_1/u_axi.axi_wdata[44]$_DFFE_PP_/D
  u_slice_1  out setup      29.3  u_slice_1/u_input.in_ready$_SDFF_PP0_/QN -> g_gearbox[1].u_gearbox.head[498]$_DFFE_PP_/D
  u_slice_2  in  setup      26.8  axi2_wready -> u_slice_2/u_axi.axi_wdata[44]$_DFFE_PP_/D
  u_slice_2  out setup      55.1  u_slice_2/u_axi.axi_wdata[105]$_DFFE_PP_/QN -> axi2_wdata[105]
  u_slice_3  in  setup      28.4  axi3_wready -> u_slice_3/u_axi.axi_wdata[44]$_DFFE_PP_/D
  u_slice_3  out setup      53.1  u_slice_3/u_input.in_ready$_SDFF_PP0_/QN -> g_gearbox[3].u_gearbox.taken[6]$_SDFF_PP0_/D
  u_parser   in  hold       26.9  rx0_bytes[4] -> u_parser/u_input0.pin_bytes[4]$_DFF_P_/D
  u_parser   out hold       28.8  u_parser/u_output.pd0_data[502]$_DFF_P_/QN -> u_steer0.out_data[502]$_DFFE_PP_/D
  u_slice_0  in  hold       16.6  axi0_wready -> u_slice_0/u_axi.axi_wdata[64]$_DFFE_PP_/D
  u_slice_0  out hold       24.4  u_slice_0/u_status.sts_data[54]$_DFF_P_/QN -> u_status_merge.g_stage[0].word[36]$_DFFE_PP_/D
  u_slice_1  in  hold       17.3  axi1_wready -> u_slice_1/u_axi.axi_wdata[64]$_DFFE_PP_/D
  u_slice_1  out hold       29.0  u_slice_1/u_status.sts_data[49]$_DFF_P_/QN -> u_status_merge.g_stage[1].word[31]$_DFFE_PP_/D
  u_slice_2  in  hold       23.8  axi2_wready -> u_slice_2/u_axi.axi_wdata[64]$_DFFE_PP_/D
  u_slice_2  out hold       27.0  u_slice_2/u_command.cmd_ready$_SDFF_PP0_/QN -> u_command_dist.g_stage[2].taken$_SDFF_PP0_/D
  u_slice_3  in  hold       21.8  axi3_wready -> u_slice_3/u_axi.axi_wdata[64]$_DFFE_PP_/D
  u_slice_3  out hold       56.6  u_slice_3/u_axi.axi_wdata[11]$_DFFE_PP_/QN -> axi3_wdata[11]

The final budgets beside each group's worst crossing, in both modes, are in
the specification (Partition port budgets, Final budgets).

Rerun after the rebudget
------------------------

``make flat-timing`` was run again on the layouts of commit bccf22c: the
top of commit 614c159, the parser of commit 9d69f17 and the slice of commit
ca393ff, which were laid out with the rebudget below. It took 1 minute 38
seconds at 4 threads. SRAM paths rest on typical-only views and are
estimates.

.. list-table:: Whole design, rerun
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - shift
     - 0.0
     - 0.0
     - 0.0
     - 0.0

No path misses in either mode. The worst crossings, mode func (ps)::

   u_slice_2  in  setup      11.9  axi2_wready -> u_slice_2/u_axi.data_skid_select[4]$_SDFFE_PP0P_/D
   u_slice_1  out setup      22.4  u_slice_1/u_axi.axi_awaddr[32]$_DFFE_PP_/QN -> axi1_awaddr[32]
   u_parser   out setup      30.3  u_parser/u_config.cfg_addr[10]$_DFFE_PP_/QN -> u_sensor_if.sensor_trim[2]$_SDFFE_PP0P_/D
   u_slice_1  in  hold        5.4  axi1_wready -> u_slice_1/u_axi.axi_wdata[144]$_DFFE_PP_/D
   u_slice_2  out hold       16.5  u_slice_2/u_axi.axi_wdata[198]$_DFFE_PP_/QN -> axi2_wdata[198]
   u_parser   in  hold       18.9  rx0_bytes[1] -> u_parser/u_input0.pin_bytes[1]$_DFF_P_/D

The groups that were short before now have, flat against alone: the
slices' ``axi`` inputs 11.9 against 18.3 ps of setup and 5.4 against -0.6 ps
of hold, the parser's ``rx`` inputs 63.8 against 83.1 ps of setup and 18.9
against 5.3 ps of hold. The slice timed alone with the script's constraints
reads -0.6 ps of hold on its ``axi`` inputs, where its sign-off run read
+0.4 ps for the whole slice; the two differ in their port drivers. At SS the
slices' registers stand -1.7 to +25.2 ps from the top's mean of 385 ps and
the parser's +7.9 ps.

First run
---------

``make flat-timing`` linked the routed top of commit d19dcee with the
routed parser and slice netlists, read every level's extracted parasitics
(the slice's for each of its four copies), and timed the assembled design in
both modes at SS for setup and FF for hold, one corner a session. Each
partition was then timed alone with its own SDC. The run took 2 minutes at 4
threads, with every loaded net annotated. SRAM paths rest on typical-only
views and are estimates.

.. list-table:: Whole design
   :header-rows: 1

   * - mode
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func
     - -4.9
     - -70.9
     - -9.5
     - -40.9
   * - shift
     - 0.0
     - 0.0
     - -9.5
     - -40.9

Boundary groups whose flat slack is negative or at least 20 ps short of the
level's own timing, mode func (ps):

.. list-table::
   :header-rows: 1

   * - level, group
     - flat setup
     - own setup
     - flat hold
     - own hold
   * - ``rxe_slice`` ``axi`` inputs
     - -4.9
     - +21.9
     - -9.5
     - +12.5
   * - ``rxe_slice`` ``axi`` outputs
     - +43.6
     - +88.4
     - +20.6
     - +41.8
   * - ``rxe_slice`` ``in`` outputs
     - +15.8
     - +60.6
     - +77.3
     - +61.3
   * - ``rxe_parser`` ``rx`` inputs
     - +83.7
     - +115.4
     - -6.5
     - +5.4
   * - ``rxe_parser`` ``pd`` outputs
     - +39.1
     - +80.1
     - +44.0
     - +17.0
   * - ``rxe_parser`` ``cfg`` outputs
     - +50.7
     - +82.0
     - +59.3
     - +29.3

::

   u_slice_1  in  setup      -4.9  axi1_wready -> u_slice_1/u_axi.axi_wdata[158]$_DFFE_PP_/D
   u_parser   in  hold       -6.5  rx0_bytes[1] -> u_parser/u_input0.pin_bytes[1]$_DFF_P_/D
   u_slice_0  in  hold       -9.5  axi0_awready -> u_slice_0/u_axi.sent_ready$_SDFF_PP0_/D

The crossings between the top's own registers and the partitions (credit,
configuration, stall, reset, command and status) have 40 to 270 ps more
slack flat than alone, because their registers stand beside the pins on
both sides. The ports that are the die's own pins lose: the top's port
delays count from the late arrival of the top's mean register, and the
partition captures on its own early clock. At SS the slices' registers
stood 12.5 to 24.9 ps after the top's mean of 410 ps and the parser's 1.7 ps
before it, and the port registers of every level lay within -15.4 and
+19.5 ps of their own level's mean.

The flat figures disagree with the partitions' own budgets on the slices'
``axi`` inputs (26.8 ps of setup and 22.0 ps of hold short) and on the
parser's ``rx`` inputs (11.9 ps of hold short). The rebudget that follows
from them is given in the specification's partition port budgets. It
tightens the partitions' own constraints on those inputs and takes effect
with the next layout of the partitions, which this run's layouts predate.
The sign-off command does not time the levels flat, so this run is the
only check of these paths across the boundary.

The script's own faults were shown on bad inputs (a missing or truncated
SPEF, the parser's SPEF given for the slices, a slice netlist given as the
parser, a top SPEF with half its nets), each ending the run with exit 2
and no report. OpenSTA gave reg-to-reg slacks within about 10 ps of these,
at about 10 minutes a session against 20 s.
