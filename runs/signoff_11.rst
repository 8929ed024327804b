signoff_11: whole sign-off of release 1.3 with the feeds in pieces and the wide fill
====================================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``0b5eaa9``, signoff 1.6d, started at 10:39 and ended at 14:21 (3 h
42 min). The clone built release 1.2's layout (netlist MD5
``ae2c2b0d7554``, that of run route_35) in 6 minutes and the ECO stage on
it in under a minute (netlist MD5 ``78ade2658074``, that of runs change_02
and change_03). The GDS took 1 h 11 min: the seal ring under a minute, the
kit's metal filler 33 minutes and flow/fill.py with the wide bars 38
minutes, where the narrow bars of run signoff_10 had taken 2 h 19 min in
all. The sign-off command took 2 h 15 min, with the first attempt of run
drc_extra_02 beside it until 13:11, and the own checks 10 minutes.

Verdict
-------

``SIGNOFF OPEN cutworm_tx_eco (not signed off): 28 passed; open:
routing``. The longest groups::

  PASS  power        5 of 5 items passed, 3771 s
  PASS  mutants      2 of 2 items passed, 3823 s
  PASS  ir           2 of 2 items passed, 4600 s
  OPEN  routing      5 of 6 items passed, 4638 s
  PASS  lvs          30 of 30 items passed, 7156 s
  PASS  drc          3 of 3 items passed, 8074 s
  PASS  goals        12 of 12 items passed, 0 s

``routing`` is open on its pending ``tool:`` row, tried again in this run
with the same reading: ``top_layer`` counts the 65 signal ports' bond pads
on TopMetal2 as nets above Metal5. ``lock`` is not applicable in the
clone; ``signoff lock`` in the working checkout reads LOCK PASS.

One own check failed in this run: ``pad_currents`` stopped with a Tcl
error ("expected integer but got 27.0") and wrote no report, so it counted
as FAILED (9 of 10 passed). It added the widths of a pad's feed wires with
``dict incr``, which takes integers; with the feeds in pieces, two wires of
one layer cross each pad. The check was mended at commit ``d79581d``, and
``make eco-checks`` (added at commit ``34cc320``) ran the ten own checks
again in the same clone, on the same layout, extraction and power, after
``git pull`` brought only that fix, records and documents: 10 of 10
passed, the pad currents at 10.9 mA against 320 to 864 mA.

==================  ======  ===============================================
class               result  figures
==================  ======  ===============================================
timing              pass    setup +0.079 ns (func, slow), hold +0.041 ns
                            (fast); electrical 19 of 19
physical            pass    DRC clean (main and density rules after seal
                            ring and fill; extra rules in run
                            drc_extra_02), LVS 30 of 30, antenna
power               pass    52.27 mW; IR drop 0.18% (2.16 mV) on VDD,
                            0.108% (1.30 mV) on VSS
function            pass    bench, gatesim, rtl and equiv (6 of 6);
                            coverage 100%; mutants 30 of 30 and 20 of 20
frozen              pass    7 of 7: ports, pins, pin order, outline, clock
                            tree and placement unchanged but the 12 swept
                            cells, which ``except`` lists
goals               pass    12 of 12, the five ECO figures among them
own checks          pass    10 of 10 after the fix above: forwarded clocks
                            0.239 ns slow, 0.147 ns fast; skew 0.560,
                            0.442, 0.403 ns; utilization 52.28%; pad
                            current 10.9 mA; scan shift through 2,113,
                            2,113, 2,113 and 2,114 bits; hold buffers,
                            clock slew, TopMetal2 spacing, signal layers
                            (0 of 75,015 nets above Metal5) and the reset
                            X check
==================  ======  ===============================================

ECO figures against their goals, set before the first ECO run:

================  ========  =====
figure            measured  bound
================  ========  =====
cells_added       17        120
cells_removed     12        120
cells_resized     0         5
cells_moved       0         0
nets_rerouted     56        400
================  ========  =====

``nets_rerouted`` is two more than in run signoff_10: VDD and VSS, whose
feeds the stage now splits.

``--record`` wrote ``runs/signoff.csv`` again; its recorded figures equal
those of run signoff_10, so the file did not change.

Release 1.2 against release 1.3
-------------------------------

==================================  ===================  ===================
figure                              release 1.2          release 1.3
                                    (signoff_09)         (signoff_11)
==================================  ===================  ===================
setup, slow                         +0.079 ns            +0.079 ns
hold, fast                          +0.041 ns            +0.041 ns
core_clk skew, slow / typ / fast    0.560, 0.442, 0.403  0.560, 0.442, 0.403
core_clk insertion, slow            2.56 to 3.11 ns      2.56 to 3.11 ns
forwarded clocks, slow / fast       0.239, 0.147 ns      0.239, 0.147 ns
IR drop, VDD                        0.18% (2.21 mV)      0.18% (2.16 mV)
power                               52.3 mW              52.27 mW
cells after synthesis               61,435               61,386
cell area                           1,177,782 um2        1,177,850 um2
cells added, removed                n/a                  17, 12
cells resized, moved                n/a                  0, 0
nets routed again                   n/a                  56
==================================  ===================  ===================

The cells after synthesis are those of each release's own synthesis; the
layout is release 1.2's with the ECO's 17 cells in and 12 out. Against run
signoff_10, the feeds and the fill changed only the GDS and the supply
wires: timing, power, the bench figures and every own-check figure are the
same, and the IR drop on VDD went from 2.21 to 2.16 mV.
