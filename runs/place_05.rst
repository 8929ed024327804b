place_05: wider TopMetal straps with narrow stacks
==================================================

Cause and change
----------------

The review of run place_02 added a static IR drop estimate on a legal
placement made in the review session, with the tool's default activity at
slow_1p08V_125C (152 mW). The worst cell dropped 43.8 mV on VDD, over the
specification's 3% of 1.2 V (36 mV), in the dense precoder logic below the
codebook, and the median cell 6.7 mV. The straps were 6 um on TopMetal1 and
5 um on TopMetal2, at a 90 um pitch.

Widening both to 10 um alone (a trial run) cut the worst drop to 37.4 mV
and the median to 4.8 mV, but the wider stacks of cuts from Metal1 up to
TopMetal1 took more of the signal layers: 655 gcell edges over capacity
against 573. Widening only TopMetal2 changed nothing (43.2 mV). This run
keeps both straps at 10 um and holds the stacks to 12 columns of cuts.
TopMetal2 lines are then wide in the sense of TM2.bR, and every pair keeps
6 um of space; the supply check measured all 82 TopMetal2 shapes clean.
The pitch stays at 90 um, since at 60 um the feed from ``vss_south_0``
found no room between the VDD straps::

  [ERROR FLW-0703] No room for the feed from u_pad_vss_south_0.u_cell between the other net's straps.

Results
-------

=======================================  ===============  ===============
figure                                   place_02         place_05
=======================================  ===============  ===============
TopMetal1 and TopMetal2 straps           6 and 5 um       10 and 10 um
VDD drop, worst cell                     43.8 mV          36.8 mV
VDD drop, 99.9% of cells                 24.9 mV          25.0 mV
VDD drop, median cell                    6.7 mV           4.8 mV
VSS drop, worst cell                     37.7 mV          34.4 mV
VSS drop, median cell                    6.9 mV           5.1 mV
gcell edges over capacity                573              397
tightest gcell                           151%             135%
worst ``core_clk`` slack, repaired       +1.106 ns        +1.137 ns
worst recovery slack, repaired           +0.397 ns        -0.152 ns
wire length                              6.09 m           6.09 m
=======================================  ===============  ===============

The grid change lowered both the drop and the overflow. The worst drop is
still over 3% of 1.08 V at this corner and activity. It sits among the
precoder's output registers, which stand at the placement density of 0.60,
while 99.9% of the cells drop 25 mV or less. The sign-off analysis, at the typical corner
with the testbench's activity, is the one that counts; this estimate only
compares grids.

The recovery check into the falling-edge flop of port B's forwarded clock
fails by 0.152 ns once the repair has buffered the reset net. That flop
has half a cycle from the reset synchronizer, and the buffers that the
repair adds for the reset's fanout differ with each placement. This path
must be watched through the clock tree and the timing repair. This grid is
kept.

.. image:: place_05.png
   :width: 32%

.. image:: place_05_grid.png
   :width: 32%

.. image:: place_05_congestion.png
   :width: 32%

Not checked here
----------------

The trial grids ran through the same review as this run but have no
record of their own. No IR drop was computed with the real activity, and
the current densities of the feeds and straps were not checked.
