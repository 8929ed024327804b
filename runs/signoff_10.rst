signoff_10: whole sign-off of release 1.3, the ECO
===================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``78725fc``, signoff 1.6d, started at 03:01 and ended at 07:31 (4 h 29 min). The
clone built release 1.2's layout (netlist MD5 ``ae2c2b0d7554``, that of
run route_35) in 6 minutes, the ECO stage on it in under a minute (netlist
MD5 ``78ade2658074``, that of run change_02), then the GDS with seal ring
and fill in 2 h 19 min, which is twice as long as on the machine of run
signoff_09. The sign-off command took 1 h 54 min and the own checks
10 minutes.

Verdict
-------

``SIGNOFF OPEN cutworm_tx_eco (not signed off): 28 passed; open:
routing``. The longest groups::

  PASS  power        5 of 5 items passed, 2111 s
  PASS  mutants      2 of 2 items passed, 3099 s
  PASS  ir           2 of 2 items passed, 3864 s
  OPEN  routing      5 of 6 items passed, 3972 s
  PASS  lvs          30 of 30 items passed, 6404 s
  PASS  drc          3 of 3 items passed, 6818 s
  PASS  goals        12 of 12 items passed, 0 s

``routing`` is open on its pending ``tool:`` row, tried again in this run
with the same reading: ``top_layer`` counts the 65 signal ports' bond pads
on TopMetal2 as nets above Metal5. ``lock`` is not applicable in the
clone; ``signoff lock`` in the working checkout reads LOCK PASS.

==================  ======  ===============================================
class               result  figures
==================  ======  ===============================================
timing              pass    setup +0.079 ns (func, slow, ``afe_a_data[4]``),
                            hold +0.041 ns (fast); electrical 19 of 19
physical            pass    DRC clean (main and density rules after seal
                            ring and fill; extra rules in run
                            drc_extra_01), LVS 30 of 30, antenna
power               pass    52.27 mW; IR drop 0.185% (2.21 mV) on VDD,
                            0.110% (1.32 mV) on VSS
function            pass    bench, gatesim, rtl and equiv (6 of 6: 8,455
                            registers against the patched netlist);
                            coverage 100%; mutants 30 of 30 and 20 of 20
frozen              pass    7 of 7: ports, pins, pin order, outline, clock
                            tree and placement unchanged but the 12 swept
                            cells, which ``except`` lists
goals               pass    12 of 12, the five ECO figures among them
own checks          pass    10 of 10: forwarded clocks 0.239 ns slow,
                            0.147 ns fast; skew 0.560, 0.442, 0.403 ns;
                            hold buffers 3.36%; utilization 52.28%; pad
                            current 10.9 mA; scan shift through 2,113,
                            2,113, 2,113 and 2,114 bits; clock slew,
                            TopMetal2 spacing, signal layers (0 of 75,015
                            nets above Metal5) and the reset X check
==================  ======  ===============================================

ECO figures against their goals, set before the first ECO run:

================  ========  =====
figure            measured  bound
================  ========  =====
cells_added       17        120
cells_removed     12        120
cells_resized     0         5
cells_moved       0         0
nets_rerouted     54        400
================  ========  =====

Release 1.2 against release 1.3
-------------------------------

==================================  ===================  ===================
figure                              release 1.2          release 1.3
                                    (signoff_09)         (signoff_10)
==================================  ===================  ===================
setup, slow                         +0.079 ns            +0.079 ns
hold, fast                          +0.041 ns            +0.041 ns
core_clk skew, slow / typ / fast    0.560, 0.442, 0.403  0.560, 0.442, 0.403
core_clk insertion, slow            2.56 to 3.11 ns      2.56 to 3.11 ns
forwarded clocks, slow / fast       0.239, 0.147 ns      0.239, 0.147 ns
IR drop, VDD                        0.18% (2.21 mV)      0.185% (2.21 mV)
power                               52.3 mW              52.27 mW
cells after synthesis               61,435               61,386
cell area                           1,177,782 um2        1,177,850 um2
cells added, removed                n/a                  17, 12
cells resized, moved                n/a                  0, 0
nets routed again                   n/a                  54
==================================  ===================  ===================

The cells after synthesis are those of each release's own synthesis; the
patched RTL synthesizes to 49 fewer cells, but the layout is release 1.2's
with the ECO's 17 cells in and 12 out. The power differs by less than 0.1%,
since the workload's MAC now pauses and restarts differently. The bench
figures: latency 4,147 and 4,146 cycles, 100.00 MS/s at both guard limits,
and strobe leads of 11 and 892 cycles (run w1_01 has their meaning).
