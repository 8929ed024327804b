signoff_06: whole sign-off at the 52% outline
=============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``42618d3``, signoff 1.6d. While its layout was built the clone was
moved forward to commit ``93d37db``, so the sign-off command and the own
checks ran on that commit. The commits between them change the records,
the specification, the hand-off scripts, the clock report's script and the
comments of ``flow/config.mk``, and nothing that the layout is built from.
The layout is that of run route_22 (its netlist has the same MD5,
``b77b60a589f2``, as a build of the same scripts in the working tree). The
ECO stage inserted 616 hold buffers and read +0.01 ns of hold slack. The
run took 2 h 10 min: 3 minutes to the routed layout, 50 for the GDS with
seal ring and fill (37 of them in ``flow/fill.py``), 72 for the sign-off
command and 5 for the own checks.

Verdict
-------

::

  PASS  slack        36 of 36 items passed, 182 s
  PASS  mutants      2 of 2 items passed, 1963 s
  OPEN  routing      5 of 6 items passed, 2042 s
  PASS  drc          3 of 3 items passed, 3482 s
  PASS  lvs          30 of 30 items passed, 4302 s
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
applicable. In the working checkout ``signoff lock`` reads ``LOCK PASS``
(the limits file equals the locked one). The ``goals`` check passed the
new bounds on die area (9,891,936 um2 against 9.80 to 9.99 million) and on
throughput at both guard limits.

==================  ======  ===============================================
check               result  figure
==================  ======  ===============================================
slack               pass    36 of 36; setup +0.092 ns (func, slow,
                            ``afe_b_data[10]``), hold +0.055 ns
                            (scan_shift, fast)
drc                 clean   main rules and density after fill
lvs                 pass    30 of 30
electrical, clocks  pass    19 of 19, 16 of 16
power, ir           pass    51.2 mW; drop 0.13% (1.50 mV) on VDD
mutants             pass    30 of 30 and 20 of 20
coverage            pass    lines and branches 100% of the counted points
bench, gatesim      pass    9 of 9, 8 of 8
utilization         pass    51.98% (own check)
clock_report        FAIL    core_clk skew 0.818 ns at slow and 0.660 ns at
                            typical, against 0.6 ns; insertion 2.025 to
                            2.843 ns at slow
hold_buffers        pass    2,585 cells, 29,780 um2, 2.56% of 1,161,898 um2
forwarded_clocks    FAIL    falling data lead by up to 0.626 ns (port a)
                            and 0.531 ns (port b) at fast; every bit
                            passes at slow
==================  ======  ===============================================

The other own checks passed: clock-path slew, pad currents (10.7 mA per
core supply pad against 320 to 960 mA), TopMetal2 spacing, signal layers
(0 of 74,189 routed nets above Metal5), the scan shift through all four
chains (2,113, 2,114, 2,112 and 2,114 bits) and the four-state reset
simulation. ``make checks`` ended with 8 passed and 2 failed.

The clock skew at the new outline
---------------------------------

The own clock report failed where run signoff_05 passed (0.505 ns at
slow). At slow the latest core registers are 2.843 ns behind the pad, on
one leaf of the IFFT's gated tree whose eight registers lie in stages 7, 8
and 10, and 2.73 ns on the leaves of ``u_delay_line_64``::

  0.957  u_core.u_ifft.u_clock_gate.u_cell   (gate output)
  1.363  clkbuf_2_1__f__000744_
  1.779  clkbuf_3_2_0__000744_
  2.183  clkbuf_5_12_0__000744_
  2.529  clkbuf_7_77__f__000744_
  2.736  clkbuf_leaf_529__000744_

Two stages of that branch each take 0.35 to 0.42 ns on long wires. The
earliest pins are the forwarded clocks' flip-flops (2.025 ns) and the AFE
data registers (2.035 to 2.127 ns), which the clock schedule of runs
route_19 and route_22 put on roots of their own, and the SRAM clock pins
(from 2.114 ns). Against the latest register, every SRAM pin is more than
0.6 ns early. The schedule at the clock tree stage reads the registers'
latency on placement parasitics (2.43 ns at most) and so does not see the
IFFT branch's extracted delay. Core setup has 1.13 ns to spare at slow, so
the SRAM pins and the AFE registers can come later. That fix, in the ECO
stage on extracted wires, is not made in this run. A trial of it is run
route_26.

The forwarded clocks
--------------------

==================  ==========================  ==========================
port and data       slow, least / most skew     fast, least / most skew
==================  ==========================  ==========================
a rise              -0.451 / -0.330             -0.401 / -0.334
a fall              -0.307 / -0.243             -0.626 / -0.556
b rise              -0.283 / -0.172             -0.312 / -0.248
b fall              -0.124 / -0.070             -0.531 / -0.467
==================  ==========================  ==========================

These equal run route_22's. Against run signoff_05 (0.673 ns at fast and
0.632 ns at slow) the slow corner passes, and the fast corner misses by
0.126 ns on port a and 0.031 ns on port b. The specification's section
"Forwarded clocks against their data" derives why no window remains with
the credit that the tree can give, and runs route_19 to route_25 record
the attempts.
