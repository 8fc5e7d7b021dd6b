Clock-path limit
================

Every level's constraints now limit the transition on clock paths to 70 ps
in both modes (specification, Clocking), and the clock slew check holds
every pin of each tree to it at SS, TT and FF. On the layouts of the record
sign-off run of commit aa199df the check fails at every level, at the same
pins that the tree builder left behind long nets:

.. code-block:: text

   clock slew SS func: pins 21413 sinks 20213 limit 70 at sinks the same worst 99.775650 at clkbuf_1_1__f_clk/A, at sinks 58.222870
   over clkbuf_1_0__f_clk/A 98.520195
   clock slew SS func: pins 16330 sinks 15334 limit 70 at sinks the same worst 85.093018 at clkbuf_leaf_0__015780_/A, at sinks 58.672409
   clock slew SS func: pins 23563 sinks 21091 limit 70 at sinks the same worst 97.522469 at clkbuf_7_0_0_clk/A, at sinks 49.867172
   exit 1

The three lines are the parser, the slice and the top. Every over pin is
the input of a tree buffer at the far end of one net: the parser's trunk
net ``clknet_0_clk`` spans 247 um with two loads, a slice's gated branch
``clknet_0__015780_`` spans 91 x 89 um with eleven leaf buffers, and the
top's ``clknet_leaf_5_clk`` spans 77 x 237 um with four loads. Each driver's
own output edge is 43 to 49 ps, so the rest is the wire. The tree builder
aims its slew at register clock pins only, and those stood at 58 ps.

Trees
-----

The tree builder now keeps every wire between two cells of the tree under
60 um (``-distance_between_buffers``). An estimate-driven split of long
nets after the tree was also tried. On the top it found no net over 60 ps,
while the routed tree of that trial read 84.8 ps, so the estimate was not
trusted and the split was dropped.

.. list-table:: Partitions, trial layouts (flow's extraction for slew and slack)
   :header-rows: 1

   * - figure
     - parser, aa199df
     - parser, 60 um
     - slice, aa199df
     - slice, 60 um
   * - worst tree pin, SS / TT / FF (ps)
     - 99.8 / 93.8 / 92.2
     - 55.2 / 44.5 / 45.5
     - 85.1 / 79.1 / 78.7
     - 63.6 / 52.9 / 49.2
   * - clock buffers
     - 552
     - 705
     - 452
     - 508
   * - register latency at SS, tree builder's range (ps)
     - 268.2 to 291.2
     - 265.7 to 285.9
     - 213.1 to 248.2
     - 239.9 to 270.6
   * - flow's final setup / hold (ps)
     - +24.9 / +9.9
     - +32.0 / +3.4
     - +11.0 / +15.8
     - +13.3 / +9.0

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks passed on the
parser's trial layout, with +34.8 ps of setup and +5.3 ps of hold. The slice's tree is about 25 ps later, which the top's
alignment buffers take up (the slice view's insertion delay went from
222.2 to 255.8 ps).

Top
---

The top's trials broke on the command wires into the slices, not on the
tree. Every trial with the rows of the floorplan of commit aa199df either
overflowed at global route or missed setup there:

.. list-table:: Top trials (slices' views of aa199df in the first four, of the new partitions after)
   :header-rows: 1

   * - tree spacing
     - rows east of the strip
     - result
   * - 60 um
     - all
     - global route -44.6 ps, ``u_slice_0/cmd_data[122]``
   * - 80 um
     - all
     - global route overflow (GRT-0116), 6 edges short of tracks
   * - 100 um
     - all
     - global route -188.7 ps, ``u_slice_0/cmd_data[70]``
   * - own, long nets split by estimate
     - all
     - global route overflow (GRT-0116); no net split
   * - own
     - margins cut
     - routed; worst tree pin 63.9 ps at SS (old views), 84.8 ps (new views)
   * - 60 um
     - margins cut
     - routed; final setup -72.5 ps, one tree pin 157.4 ps
   * - 80 um
     - margins cut
     - global route -157.0 ps, ``u_slice_1/cmd_data[25]``
   * - 60 um
     - margins and channels cut
     - routed; final +5.0 ps setup, +5.2 ps hold; worst tree pin 60.3 ps at
       SS; sign-off ``slack``, ``electrical`` passed (hold +7.3 ps at FF)
   * - 80 um
     - margins and channels cut
     - routed; final +5.8 ps, +9.6 ps; worst tree pin 70.8 ps at SS

The tightest gcells were at (149.3, 482.2) um, where the margin over slice 0
meets the 2.16 um channel between gearbox 0's SRAMs and the slice. The
placer had put slice 0's command stage into that margin (cells at x 152 to
201 um, y 483 to 488 um), and its multiplexers drove the slice's command
pins through the corner and down the channel. The same happened in the
channel over slice 1, where an ``AO22x1`` at (167.7, 370.2) um drove
33.5 fF to ``cmd_data[25]`` with a 537 ps edge. The floorplan now cuts the
rows in the margins and channels east of the strip (1,698 rows, the band
keeps its own), so the command stages stay in the strip and their wires
cross the SRAMs on M5 and M6 at the height of each pin. The top's placed
WNS went from -20.3 ps to 0.00 ps.

The record sign-off run that follows these changes is in the release 1.1
record.
