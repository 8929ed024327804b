signoff_05: whole sign-off after the bench's new tests
======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone at
commit ``8a06f6a``, signoff 1.6d. The commits since run signoff_04 change
the bench and the records only, so the layout is that of run route_17
again: the ECO stage inserted the same 237 hold buffers and read the same
+0.09 ns of hold slack, and the 18 figures that the run wrote to
``runs/signoff.csv`` equal those of signoff_04 (the file did not change).
It took 2 h 22 min: 3 minutes to the routed layout, 57 for the GDS with
seal ring and fill (43 of them in the metal fill of ``flow/fill.py``), 76
for the sign-off command and 6 for the own checks.

Verdict
-------

::

  OPEN  routing      5 of 6 items passed, 2056 s
  PASS  drc          3 of 3 items passed, 3568 s
  PASS  lvs          30 of 30 items passed, 4530 s
  PASS  mutants      2 of 2 items passed, 1978 s
  SIGNOFF OPEN cutworm_tx (not signed off): 27 passed; open: routing; not
  applicable: lock, frozen, rebuilt, levels, faults, record

``SIGNOFF OPEN``: every check passed but ``routing``, which failed only on
its pending ``tool:`` row. Its item ``top_layer`` was tried again and still
reads the 65 signal ports as nets on TopMetal2::

  fail top_layer: 65 nets above Metal5: afe_a_clk on TopMetal2 at 2498.000
  2763.000 um, afe_a_data[0] on TopMetal2 at 2498.000 2007.000 um, ...

Their only shapes there are the bond pads; the own check ``signal_layers``
found 0 of 74,146 routed nets above Metal5 and no port shape above Metal5
away from a bond pad. The ``drc`` check ran the kit's main and density
rules (its extra rules are left out in a design over 10,000 cells) and
found nothing; this is the first whole run with no pending row on it.

==================  ======  ===============================================
check               result  figure
==================  ======  ===============================================
slack               pass    36 of 36; setup +0.135 ns (func, slow), hold
                            +0.058 ns (scan_shift, fast)
drc                 clean   main rules and density after fill
lvs                 pass    30 of 30
electrical, clocks  pass    19 of 19, 16 of 16
power, ir           pass    51.2 mW; drop 0.10% (1.21 mV)
mutants             pass    28 of 30 and 20 of 20; survivors 13 and 23
coverage            pass    lines and branches 100% of the counted points
clock_report        pass    core_clk skew 0.505, 0.337 and 0.327 ns at slow,
                            typical and fast; insertion 2.133 to 2.638 ns
                            at slow
hold_buffers        pass    2,384 cells, 28,733 um2, 2.47% of 1,164,128 um2
forwarded_clocks    FAIL    falling data lead by up to 0.632 ns at slow
                            (port b) and 0.673 ns at fast (port b)
==================  ======  ===============================================

The other own checks passed as in run signoff_04: clock-path slew, pad
currents (10.7 mA per core supply pad against 480 mA or more), TopMetal2
spacing, utilization (50.14%), signal layers, the scan shift through all
four chains (2,113, 2,112, 2,113 and 2,115 bits) and the four-state reset
simulation; ``make checks`` ended with 9 passed and 1 failed.

The mutant run is the first with the tests of commit ``f8e851b``: the four
survivors that they aim at (1, 2, 95 and 103) were caught. Survivors 13
(the twiddle SRAM's enable stuck at 1) and 23 (the core reset's scan
select stuck at 1) remain; the testbench guide ("Top-level testbench",
section "Mutants that no test can catch") gives why no test reaches them.

The forwarded clocks against the board's setup
----------------------------------------------

The worst setup path of the run is an AFE data pad against its forwarded
clock, at slow (excerpt of sign-off's setup report, func mode)::

  Startpoint: u_core.u_tx_out.u_port_a.data[0]$_DFF_PN0_
  Endpoint: afe_a_data[0] (output port clocked by afe_a_clk)
   2.5565 ^ u_core.u_tx_out.u_port_a.data[0]$_DFF_PN0_/CLK
   7.4287 ^ afe_a_data[0] (out)                      data arrival
   5.8451 v u_pad_core_clk.u_cell/p2c                falling edge, 0.845 ns
   7.1430 ^ u_core.u_tx_out.u_port_a.fall_phase$_DFF_NN0_/CLK
  11.8020 ^ afe_a_clk (out)
          -0.3000 clock uncertainty, +0.0621 reconvergence pessimism,
          -4.0000 output external delay
   0.1354 slack (MET)

The own check's figures, late data against late clock, in ns:

====  ====  ===================  ===================
port  data  slow, least/most     fast, least/most
====  ====  ===================  ===================
a     rise  -0.175 / -0.073      -0.284 / -0.208
a     fall  -0.368 / -0.247      -0.659 / -0.548
b     rise  -0.361 / -0.154      -0.276 / -0.187
b     fall  -0.632 / -0.328      -0.673 / -0.527
====  ====  ===================  ===================

At fast, the falling data pads switch 0.34 to 0.40 ns ahead of the rising
ones: the 30 mA output pad's fast Liberty gives its rising delay 0.36 to
0.45 ns more than its falling delay at 10 pF. The rising data already lead
by 0.19 to 0.28 ns, so the falling data would pass at fast only with the
data 0.16 to 0.17 ns later there; the same cells give about twice that at
slow (the core clock's mean insertion is 2.44 ns at slow and 1.07 at
fast), against 0.135 ns of setup slack on port a. A probe of the bits one
by one, on the ECO stage's extraction rather than sign-off's, found each
port's bits within 0.04 ns of one another at fast; at slow, port b's two
register groups were 0.06 ns apart on rising and 0.14 ns on falling data.
Balancing the bits could thus bring port b near the limit at slow, but
not the fast corner. The item stays in ``signoff/pending``.
