Closing sign-off run
====================

``make signoff SIGNOFF_ARGS="--record -j 10"`` ran on a fresh clone of
commit 509ea4b, with an empty build folder, on this machine (15 cores,
47 GB). It synthesized every level, laid out the parser and the slice to
GDS, built their views one corner a session, laid out the top with its ECO
stage, ran ``signoff run`` whole on each level in both modes, and then the
project's own checks. Flows ran at 4 threads (``THREADS``, pinned) and
sign-off at 10. @TIMES@

@VERDICT@

Sign-off
--------

@SIGNOFF_TABLE@

Report excerpts for each level are in runs/signoff/ (each check's status
and time, every item that did not pass, the notes and the figures), and the
figures are in runs/signoff.csv, which the run wrote with ``--record``.

Classes burned down
-------------------

Each class below was judged at placement or global route on trial layouts
before the whole run. The figures before are from the whole run of commit
3a57a0b (runs, whole sign-off record), those after from this run.

@CLASS_TABLE@

Command load against buffered payload
  The RTL changed after freeze for the failing ``late_load`` run. Every
  beat B accepted at the ``cmd_`` pins now places a fence in its slice's
  gearbox stream ten cycles later, and the slice takes the load only
  together with its fence, so the load no longer overtakes payload that
  has left the parser. A load also waits while its slot's ended command
  has a completion to post. The design review (Command order against
  buffered payload) works the change through the interface's rules case by
  case. The fence covers a parser latency of about 23 cycles: a beat that
  waits inside a parser port stalled by a full gearbox, or behind a beat of
  many PDU headers, reaches the gearbox behind the fence. The interface
  states the traffic under which the rule holds, and three runs that leave
  it (``late_load_full``, ``late_load_shared``, ``late_load_passes``) are
  listed misses in ``signoff/pending``. A fence line of 24 stages, which
  would cover 38 cycles, was tried and not kept, because payload accepted
  up to 13 cycles after a beat B then reached the replaced command's
  buffer and the ``slots`` run failed.

Port buffers at the top
  Every offload-engine and AXI port that a partition pin drives or reads
  has a buffer at the top, placed before global placement in a column
  between the die edge and the parser or between the slices and the die
  edge, in the row of its two pins, and kept out of later repair. The
  column west of the parser took 1.728 um from the strip, so the die, the
  slices, the straps and the bumps stay where they were. The partitions'
  die-pin budgets were set again from flat timing of the top with its
  buffers (specification, Partition port budgets). Three rounds on trial
  layouts followed: the slices' AXI inputs went from 309 to 284 ps inside
  and their minimum input delay from -25 to -10 ps, as the window at the
  write buffer's data registers needs, and their outputs got a minimum
  output delay of -20 ps after the top's global route read -12.1 ps of hold
  at ``axi*_wdata``.

Top after routing
  With the fences the top's gearbox paths from ``in_ready`` carried hold
  buffers that the routed layout did not need (74 ps of hold slack), and
  ``axi0_bready`` lost 33 ps in its low-Vt port buffer. The ECO stage now
  swaps port buffers on paths short of setup for their SLVT twins and
  takes such hold buffers out where hold keeps 10 ps, before its setup
  repair. On global routes, a second repair round follows when the nets
  that the first rebuilt are routed round congestion, as one detour had
  taken a gearbox path from +13.6 to -76.8 ps.

Clock slew at the top
  The top's tree is built with a sink cluster diameter of 30 um, so the
  leaves behind the gearbox clock gates no longer spread over 120 um.

Parser placed slack
  The timing-driven placer stops near zero slack, and the parser had no
  setup repair between placement and the tree, so the spread framing loop
  and byte shifters set its placed slack at -7 to -8 ps, at a different
  end with each placer seed. A repair with few cells and a 10 ps margin
  now follows the placement's design repair. The first version of it,
  which resized every cell, took the placed utilization to 60.2%.

Hold margin
  The partitions' hold repair aims 20 ps (slice) and 15 ps (parser) above
  zero in place of 10, and the slices' AXI inputs got the minimum input
  delay above.

@OPEN@
