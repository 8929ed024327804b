signoff_04: whole sign-off with the LEF's cut resistance and metal fill
=======================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone at
commit ``f269907`` (layout of run route_17), signoff 1.6d, about 100
minutes before the own checks; its row is in ``runs/signoff.csv``.

Verdict: ``SIGNOFF FAIL``, 27 checks passed. ``drc`` failed only on its
pending row, with nothing left under it::

  FAIL  drc          3 of 4 items passed, 4290 s
        fail pending/*: nothing fails under the pending row cutworm_tx:drc: remove the row

``routing`` stayed open on its ``tool:`` row (the signal ports' bond pads on
TopMetal2). The row of ``drc`` is now removed.

==================  ======  ===============================================
check               result  figure
==================  ======  ===============================================
slack               pass    36 of 36; setup +0.135 ns, hold +0.058 ns
drc                 clean   main rules and density after fill
lvs                 pass    30 of 30
electrical, clocks  pass    19 of 19, 16 of 16
power, ir           pass    51.2 mW
mutants             pass    26 of 30 and 18 of 20, six survivors as in
                            run signoff_03 (the bench of this commit)
clock_report        pass    core_clk 0.505, 0.337 and 0.327 ns at slow,
                            typical and fast; insertion 2.13 to 2.64 ns
hold_buffers        pass    2.47% of 1,164,128 um2
forwarded_clocks    FAIL    falling data lead by up to 0.632 ns at slow
                            (port b) and 0.673 ns at fast
==================  ======  ===============================================

The other own checks passed: clock-path slew, pad currents (10.7 mA per
core supply pad against 480 mA or more), TopMetal2 spacing, utilization,
signal layers, the scan shift through all four chains and the four-state
reset simulation; ``make checks`` ended with 9 passed and 1 failed.

Utilization is 50.14% (1,164,128 um2 of cells and
1,664,351 um2 of SRAMs over 5,641,503 um2 of core).
