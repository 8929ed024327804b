change_01: first runs of the release 1.3 ECO stage
==================================================

Input: release 1.2's final database as ``make`` rebuilds it at commit
``14adf27`` (the layout of run route_35, netlist MD5 ``ae2c2b0d7554``), and
the cones that ``eco/cones.py`` found between release 1.2's synthesized
netlist and the patched one. The estimate in ``eco/README.rst`` (section
"Estimate") was written before the first of these runs.

Finding the changed registers
-----------------------------

A plain comparison of the two synthesized netlists by structure marked
4,809 endpoints as changed, and still 4,566 once buffers, inverter pairs
and drive strengths were looked through. Synthesis renames every gate and
maps much of the design differently after a one-constant change (61,461
against 61,412 cells). An equivalence proof of release 1.2's netlist
against the patched RTL stopped at the first difference, ``mac_buf_free``,
after 9 minutes and gave no list. The comparison was therefore made by
value. Both netlists are simulated over 4,096 random patterns of the
registers, memories, pads and ports. One endpoint differs, the D input of
``u_core.u_mac_if.mac_buf_free``. Its new cone reuses what the layout
already has (the Gray decode and the subtraction) and needs 16 new cells.
The script was also run with the same netlist on both sides, where it stops
with "no endpoint differs".

Three stops, three fixes
------------------------

==========  ==========================================  ==========================================
attempt     stop                                        fix
==========  ==========================================  ==========================================
1           ``DPL-0036``: three of the new cells found  Room is made per cell, not by window:
            no place. Fill was cleared within 8 by 4    each new cell takes the nearest stretch
            um of each target, and the freed gaps were  of a row that is free or holds only fill
            too narrow for a ``nor4``, ``nand4`` and    cells.
            ``and4`` (38 um2 without a site).
2           ``FLW-1317``: no stretch within 30 um. The  Decoupling cells count as room too, at a
            routed rows' gaps hold the 7-site           cost of 5 um of distance each, so that
            decoupling cells of the routing stage and   plain fill is taken first. They are not
            fill cells of at most 6 sites.              put back, since a decoupling cell placed
                                                        after routing breaks the Metal1 spacing
                                                        against routed pins.
3           ``FLW-1313``: the stage's own check found   A base net that the new loads take over
            ``write_pointer[1]`` driving 9 loads        the library's fanout of 8 gets a buffer
            against the library's 8. The new cone       (``eco13_fanout_buffer_0``) for the new
            reads the register directly.                loads and the base loads nearest the
                                                        driver that bring the net back to 8.
==========  ==========================================  ==========================================

Each stop came from a check of the stage itself, which also showed that
those checks fail on a real fault. The fourth attempt is run change_02.
