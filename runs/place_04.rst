place_04: a lower placement density, rejected
=============================================

Cause and change
----------------

At a target density of 0.60 the placer packs each unit's logic tightly next
to its macros' pin edges, which leaves much of the channels empty (see the
placement picture of run place_02). This run lowered the target to 0.50 to
spread the cells and ease the tightest gcells. All else was as in place_02.

Results
-------

=======================================  ===============  ===============
figure                                   place_02         place_04
=======================================  ===============  ===============
worst setup slack, all groups            -4.386 ns        -4.376 ns
worst ``core_clk`` slack, placed         +1.303 ns        +0.041 ns
worst ``core_clk`` slack, repaired       +1.106 ns        +0.902 ns
gcell edges over capacity                573              558
tightest gcell                           151%             135%
wire length                              6.09 m           6.39 m
scan wire between flops                  175 mm           187 mm
=======================================  ===============  ===============

The tightest gcell eased, but the overflow as a whole barely changed, and
the wires grew by 5%, which cost 0.2 ns on ``core_clk`` after the repair.
Both densities leave 0.3% of the die over capacity before any routing
adjustment. The density stays at 0.60, and the question returns at global
routing, after the clock tree.

.. image:: place_04_congestion.png
   :width: 45%
