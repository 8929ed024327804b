signoff_07: whole sign-off with the ECO stage's skew schedule
=============================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``7ea2082``, signoff 1.6d. The layout is that of run route_29 (its
netlist has the same MD5, ``d37656d8d9c6``, as the build in the working
tree that runs route_29 and gate_02 read). The ECO stage put 2 or 3
buffers ahead of each of the nine SRAM clock pins that sat more than 0.5
ns ahead of the latest register, one ahead of each of two tx_out
registers, two inverter pairs ahead of port a's root branch and three
ahead of port b's, and inserted 748 hold buffers. The run took 2 h 11
min: 3 minutes to the routed layout, about 50 for the GDS with seal ring
and fill, 75 for the sign-off command and 4 for the own checks.

Verdict
-------

::

  PASS  slack        36 of 36 items passed, 190 s
  PASS  mutants      2 of 2 items passed, 1532 s
  OPEN  routing      5 of 6 items passed, 2063 s
  PASS  ir           2 of 2 items passed, 2180 s
  PASS  drc          3 of 3 items passed, 3596 s
  PASS  lvs          30 of 30 items passed, 4474 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN cutworm_tx (not signed off): 27 passed; open: routing; not
  applicable: lock, frozen, rebuilt, levels, faults, record

``SIGNOFF OPEN``: every check passed but ``routing``, which failed only on
its pending ``tool:`` row. Its item ``top_layer`` was tried again and still
reads the 65 signal ports as nets on TopMetal2, where their only shapes are
the bond pads::

  fail top_layer: 65 nets above Metal5: afe_a_clk on TopMetal2 at 2463.000
  2729.000 um, afe_a_data[0] on TopMetal2 at 2463.000 1980.000 um, ...

The ``lock`` check found no locked folder beside the clone and was not
applicable. In the working checkout ``signoff lock`` reads ``LOCK PASS``.

==================  ======  ===============================================
check               result  figure
==================  ======  ===============================================
slack               pass    36 of 36; setup +0.102 ns (func, slow,
                            ``afe_b_data[10]``), hold +0.046 ns (both
                            modes, fast, ``table_addr[4]`` to the carrier
                            table's ``A_ADDR[4]``)
drc                 clean   main rules and density after fill; the kit's
                            extra rules not run (sign-off's setting for a
                            design of over 10,000 cells)
lvs                 pass    30 of 30
electrical, clocks  pass    19 of 19, 16 of 16
power, ir           pass    51.3 mW; drop 0.13% (1.51 mV) on VDD, 0.10%
                            (1.16 mV) on VSS
mutants             pass    30 of 30 and 20 of 20 (29 of 30 by the
                            design's own bench alone)
coverage            pass    lines and branches 100% of the counted points
bench, gatesim      pass    9 of 9, 8 of 8
goals               pass    7 of 7; die 9,891,936 um2; 100 MS/s at both
                            guard limits
utilization         pass    52.08% (own check)
clock_report        pass    core_clk skew 0.567 ns at slow, 0.480 ns at
                            typical, 0.425 ns at fast; insertion 2.265 to
                            2.832 ns at slow
hold_buffers        pass    2,825 cells, 35,597 um2, 3.05% of 1,167,109 um2
forwarded_clocks    FAIL    falling data lead by up to 0.622 ns (port a)
                            and 0.533 ns (port b) at fast; every bit
                            passes at slow
==================  ======  ===============================================

The other own checks passed: clock-path slew, pad currents (10.7 mA per
core supply pad against 320 to 960 mA), TopMetal2 spacing, signal layers
(0 of 74,345 routed nets above Metal5), the scan shift through all four
chains (2,113, 2,114, 2,112 and 2,114 bits) and the four-state reset
simulation. ``make checks`` ended with 9 passed and 1 failed.

Against run signoff_06
----------------------

==================================  ==========  ==========
figure                              signoff_06  signoff_07
==================================  ==========  ==========
setup, slow                         +0.092 ns   +0.102 ns
hold                                +0.055 ns   +0.046 ns
core_clk skew, slow                 0.818 ns    0.567 ns
core_clk skew, typical              0.660 ns    0.480 ns
core_clk skew, fast                 0.533 ns    0.425 ns
hold buffers                        2.56%       3.05%
power                               51.2 mW     51.3 mW
forwarded clocks, fast, port a / b  0.626/0.531 0.622/0.533
==================================  ==========  ==========

The skew now passes at every corner with 0.033 ns to spare at slow: the
figures equal those of run route_29, whose record gives the cause and the
change. The forwarded clocks are as in runs route_22 and route_29; the
specification's section "Forwarded clocks against their data" derives
why no window remains with the credit that the tree can give, and runs
route_19 to route_25 record the attempts.
