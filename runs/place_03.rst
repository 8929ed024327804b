place_03: a wider column gap, rejected
======================================

Cause and change
----------------

The tightest gcells of runs place_01 and place_02 lie in the middle
channel close to the 40 um gap between the west and east macro columns,
through which the north to south wires of the middle and south groups must
pass. This run widened the column gap to 80 um, taking the 40 um from the
west and east bands, which shrank from 102 to 82 um. All else was as in
place_02.

Results
-------

=======================================  ===============  ===============
figure                                   place_02         place_03
=======================================  ===============  ===============
worst setup slack, all groups            -4.386 ns        -4.379 ns
worst ``core_clk`` slack, placed         +1.303 ns        -0.262 ns
worst ``core_clk`` slack, repaired       +1.106 ns        +1.101 ns
gcell edges over capacity                573              857
tightest gcell                           151%             156%
wire length                              6.09 m           5.84 m
=======================================  ===============  ===============

The wires got 4% shorter, but the overflow grew by half. The tightest spot
only moved east with the gap, to (1336, 1764) um, and the added overflow is
spread through the middle and south groups. The column gap stays at 40 um.

.. image:: place_03_congestion.png
   :width: 45%
