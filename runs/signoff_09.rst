signoff_09: whole sign-off of release 1.2
=========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``16dcc9e``, signoff 1.6d. The clone built the layout of run
route_35 (netlist MD5 ``ae2c2b0d7554``, as in the working tree that runs
route_35 and gate_04 read). The run took 2 h 38 min: 3 minutes to the
routed layout, about 60 for the GDS with seal ring and fill, 87 for the
sign-off command and 4 for the own checks.

Verdict
-------

``SIGNOFF OPEN cutworm_tx (not signed off): 27 passed; open: routing``.
The longest groups::

  PASS  slack        36 of 36 items passed, 200 s
  PASS  electrical   19 of 19 items passed, 195 s
  PASS  mutants      2 of 2 items passed, 2428 s
  OPEN  routing      5 of 6 items passed, 2499 s
  PASS  ir           2 of 2 items passed, 2865 s
  PASS  drc          3 of 3 items passed, 4357 s
  PASS  lvs          30 of 30 items passed, 5212 s
  PASS  goals        7 of 7 items passed, 0 s

``routing`` is open on its pending ``tool:`` row, tried again in this run:
``top_layer`` counts the 65 signal ports' bond pads on TopMetal2 as nets
above Metal5. The own check ``signal_layers`` stands in and passes (0 of
75,010 routed nets above Metal5). ``lock`` is not applicable in the clone,
and ``signoff lock`` in the working checkout reads LOCK PASS.

==================  ======  ===============================================
class               result  figures
==================  ======  ===============================================
timing              pass    setup +0.079 ns (func, slow, ``afe_a_data[4]``),
                            hold +0.041 ns (fast); electrical 19 of 19
physical            pass    DRC clean (main and density rules after seal
                            ring and fill; the kit's extra rules are not
                            run above 10,000 cells), LVS 30 of 30, antenna
power               pass    52.3 mW; IR drop 0.18% (2.21 mV) on VDD, 0.11%
                            on VSS
function            pass    bench, gatesim, rtl and equiv (6 of 6);
                            coverage 100%; mutants 30 of 30 and 20 of 20
                            (29 of 30 by the design's own bench alone)
goals               pass    7 of 7; 61,435 cells after synthesis
==================  ======  ===============================================

Own checks
----------

``make checks`` ended with 10 passed and 0 failed.

==================  ======  ===============================================
check               result  figures
==================  ======  ===============================================
forwarded_clocks    pass    worst bit 0.239 ns at slow (``afe_b_data[3]``,
                            rising) and 0.147 ns at fast (``afe_a_data[0]``,
                            rising), against 0.5 ns
clock_report        pass    core_clk skew 0.560 ns at slow, 0.442 at
                            typical, 0.403 at fast; insertion 2.555 to
                            3.114 ns at slow
hold_buffers        pass    3,180 cells, 39,545 um2, 3.36% of 1,177,782 um2
utilization         pass    52.27%
pad_currents        pass    10.9 mA per core supply pad against 320 to
                            960 mA
scan_shift_sim      pass    2,113, 2,113, 2,113 and 2,114 bits through the
                            four chains
==================  ======  ===============================================

Clock slew, TopMetal2 spacing, signal layers and the four-state reset
simulation passed too.

Forwarded clocks, both schemes
------------------------------

==================  ================  ================
port, data edge     signoff_07        signoff_09
==================  ================  ================
a, rise, slow       -0.440 to -0.333  -0.215 to -0.151
a, fall, slow       -0.296 to -0.247  -0.074 to -0.017
b, rise, slow       -0.293 to -0.182  -0.239 to -0.172
b, fall, slow       -0.134 to -0.080  -0.092 to -0.044
a, rise, fast       -0.398 to -0.334  +0.131 to +0.147
a, fall, fast       -0.622 to -0.557  -0.089 to -0.069
b, rise, fast       -0.314 to -0.251  +0.120 to +0.136
b, fall, fast       -0.533 to -0.469  -0.100 to -0.078
==================  ================  ================

Each figure is a data pad against its clock pad, negative where the data
lead. In signoff_07 the data left on the rising edge of ``core_clk`` and the
clocks rose on its falling edge; in signoff_09 the reverse.

Against run signoff_07
----------------------

==================================  ==========  ==========
figure                              signoff_07  signoff_09
==================================  ==========  ==========
setup, slow                         +0.102 ns   +0.079 ns
hold                                +0.046 ns   +0.041 ns
core_clk skew, slow                 0.567 ns    0.560 ns
hold buffers                        3.05%       3.36%
power                               51.3 mW     52.3 mW
IR drop, VDD                        0.13%       0.18%
forwarded clocks, worst             0.622 ns    0.239 ns
credit, port a / b                  0.17/0.12   0.18/0.15
==================================  ==========  ==========

Setup now binds on port a's falling data at slow, as the specification's
section "Forwarded clocks against their data" expects, with 0.079 ns. The
datapath reset reaches the AFE data registers as a half-cycle recovery path
and keeps 0.59 ns at slow (run route_35).
