eco_01: last repairs on the routed layout
=========================================

The ECO stage (``eco.tcl``) reads the final database of the flow, extracts
its wires, writes and reads them back as SPEF, and repairs on them: slew
and capacitance, then setup, then hold with a margin of 0.02 ns. Fill
cells are taken out first and put back after. Every net on a cell that the
repair added, moved or resized loses its wires and is routed again, by an
incremental global route and the detailed router. The result is a
variant of the flow's results of its own, from which the GDS is streamed.

A first try on run route_06 repaired on estimated wires, since the
extraction reaches the timer only through SPEF, and its setup repair
removed 1,603 buffers and rebuilt 5,703 nets. The stage now reads the
extraction back and keeps the buffers.

On run route_11 the repair alone could not mend the 12 AFE data pads
that miss the board's setup window::

  [INFO RSZ-0094] Found 12 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.

Their paths are a flip-flop and an output pad. The late part is the
buffer that the clock schedule put ahead of the port's data registers, so
the stage now swaps those buffers of a failing port to sg13g2_buf_16,
which is about 0.15 ns faster there::

  [INFO FLW-1102] Port a misses setup by 0.125 ns: 2 delay buffers of its data registers swapped to sg13g2_buf_16.
  [INFO FLW-1102] Port b misses setup by 0.048 ns: 2 delay buffers of its data registers swapped to sg13g2_buf_16.
  [INFO FLW-1101] The repair touched 77 nets.

Results
-------

Flow constraints, both corners in one session, extracted wires:

=================================  ===============  ===============
figure                             route_11         eco_01
=================================  ===============  ===============
worst setup slack                  -0.13 ns         0.00 ns or more
total negative slack               -1.01 ns         0.00 ns
worst hold slack                   +0.06 ns         +0.08 ns
router violations                  0                0
hold buffers added                 n/a              28
=================================  ===============  ===============

The project's own checks on the result, with the ECO's extraction:

=================  ===============================================  ======
check              figure                                           result
=================  ===============================================  ======
clock report       core_clk skew 0.869 ns slow, 0.679 typical,      FAIL
                   0.536 fast; insertion 2.861 ns at most
forwarded clocks   worst match 0.569 ns at slow (port B, falling    FAIL
                   data), 0.707 ns at fast (port B, falling data)
hold buffers       2,740 cells, 34,956 um2, 3.02% of cell area      pass
utilization        50.01% (73,187 cells, 12 macros)                 pass
clock-path slew    no limit set by the constraints                  pass
=================  ===============================================  ======

Swapping the buffers made the data 0.1 to 0.15 ns earlier, which passes
the board's window and costs the match at the slow corner: port B's
falling data now lead their clock by up to 0.57 ns. Setup at the slow
corner and the 0.5 ns match cannot both hold for the falling data pads
of port B at both corners with these pads (run route_11).
