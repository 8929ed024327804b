signoff_08: whole sign-off of the layout of run route_33, stopped
=================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``5b2c9af``, signoff 1.6d. The clone built the layout of run
route_33 (netlist MD5 ``c0455d9d2163``, as in the working tree). The GDS
with seal ring and fill took about 60 minutes, and the sign-off command
had run for 43 minutes when the run was stopped: ``electrical`` had failed,
and the fix needed a new layout. ``mutants``, ``ir``, ``drc``, ``lvs`` and
the own checks had not ended.

Results
-------

::

  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  structure    7 of 7 items passed, 44 s
  PASS  placement    3 of 3 items passed, 77 s
  PASS  antenna      1 of 1 items passed, 105 s
  PASS  bench        9 of 9 items passed, 119 s
  PASS  parasitics   3 of 3 items passed, 186 s
  FAIL  electrical   15 of 19 items passed, 186 s
  PASS  slack        36 of 36 items passed, 195 s
  PASS  corners      12 of 12 items passed, 198 s
  PASS  crossings    10 of 10 items passed, 199 s
  PASS  equiv        6 of 6 items passed, 209 s
  PASS  exceptions   3 of 3 items passed, 292 s
  PASS  clocks       16 of 16 items passed, 292 s
  PASS  constrained  19 of 19 items passed, 295 s
  PASS  sdc          24 of 24 items passed, 295 s
  PASS  grid         11 of 11 items passed, 392 s
  PASS  coverage     12 of 12 items passed, 497 s
  PASS  gatesim      8 of 8 items passed, 864 s
  PASS  power        5 of 5 items passed, 1340 s
  OPEN  routing      5 of 6 items passed, 2309 s

``electrical`` failed on slew at nine inputs of the codebook SRAM::

  fail slew/func/slow_1p08V_125C: 9 pins over; worst
    u_core.u_precoder.u_codebook.u_macro/A_DIN[19] 0.9907 ns (at most 0.5952),
    u_core.u_precoder.u_codebook.u_macro/A_ADDR[2] 0.8958 ns (at most 0.5952)

Each is driven by the last delay cell of a string that the ECO stage's
hold repair put in. Runs route_34 and route_35 record the fix. ``routing``
is open on its pending ``tool:`` row, tried again here: ``top_layer``
still counts the 65 signal ports' bond pads on TopMetal2 as nets above
Metal5. Everything else that ended passed, among them the bench, coverage
(100% of lines and branches by the design's own bench) and the
equivalence of the routed netlist with the changed RTL. The run's build
folder was removed for the next run, so only its log's summary lines are
kept here.
