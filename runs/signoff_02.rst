signoff_02: the whole sign-off of the rebuilt layout
====================================================

The sign-off command ran in full (``signoff run signoff/cutworm_tx.toml -j 8``,
signoff 1.6d, 70 minutes) on the layout of run route_12 rebuilt by
``make layout`` at commit ``25c887a``, with the configuration of commit
``73e2767``, which leaves out the kit's extra DRC rules as a release run of a
design over 10,000 cells does. It is the first whole run in which DRC and
LVS finished.

Verdict: ``SIGNOFF FAIL``; 23 checks passed; failed ``lvs`` (only on its
pending row, which had nothing left under it), ``clocks`` and
``electrical``; open ``routing``, ``drc``, ``slack`` and ``record``.

==========  ======  ===================================================================
check       result  figure or first failure
==========  ======  ===================================================================
structure   pass    7 of 7: the lockup latches are allowed, every chain is whole
crossings   pass    10 of 10: no chain ends on a synchronizer's first stage any more
lvs         pass    every comparison item; SRAMs, pads and bond pads as black boxes
drc         open    density only: AFil.g, AFil.g2, GFil.g, M1Fil.h to M5Fil.h (below)
electrical  FAIL    slew at slow on 5 data pins, worst ``rebuffer19810/A`` 2.642 ns
                    against 2.507 ns
clocks      FAIL    port skew in ``scan_shift`` at slow 1.525 ns against 1.2 ns (35 SPI
                    registers); clock-pin slew at typical 192 ps against 150 ps (6 pins)
slack       open    output setup at slow -0.041 ns at ``afe_b_data[11]``, 12 of 33 AFE
                    data pads; hold +0.067 ns
routing     open    ``top_layer``: the 65 signal ports' bond pads on TopMetal2 (pending,
                    ``tool:``)
record      open    no row in ``runs/signoff.csv`` yet
==========  ======  ===================================================================

Passed as well: lock, design, size, bench, equiv, placement, coverage,
grid, parasitics, corners, antenna, gatesim, power (50.4 mW), ir, sdc,
exceptions, constrained, mutants, macros, rtl, goals.

Density after fill
------------------

The kit's density deck, as the run reported it:

==========  ==========  ==========
layer       density     limits
==========  ==========  ==========
Activ       28.93%      35 to 55%
GatPoly     11.30%      15% or more
Metal1      37.69%      35 to 60%
Metal2      36.04%      35 to 60%
Metal3      41.81%      35 to 60%
Metal4      41.84%      35 to 60%
Metal5      39.43%      35 to 60%
TopMetal1   54.66%      25 to 70%
TopMetal2   49.59%      25 to 70%
==========  ==========  ==========

Activ and GatPoly have no fill, since the kit's fill step for them does not
end on this die (``flow/flow.mk``). The metal layers meet their global
limits, but after the kit's metal fill 5, 13, 13, 11 and 17 windows of
800 x 800 um stay under 25% on Metal1 to Metal5 (M1Fil.h to M5Fil.h), and
3 windows under 25% Activ (AFil.g2). The markers of Pad.fR where a bond pad
meets its I/O cell (1,017) are the kit's own and are not counted.

Diagnosis and what followed
---------------------------

* The port skew in the shift mode, the clock-pin slew and the data-pin
  slew were mended in the scripts of runs route_13 and route_14.
* The AFE output setup went from -0.009 ns (run signoff_01) to -0.041 ns:
  sign-off's slow extraction carries 1.12 times the nominal capacitance
  that the flow's ECO stage saw (see run route_14).
* Own check ``pad_currents`` ran on this run's power (50.4 mW): 10.5 mA per
  core supply pad, against 480 to 960 mA of the supply wires' DC limit.
* Density fill is open; an own fill for Activ and GatPoly and denser metal
  fill in the windows listed are still to be written.
