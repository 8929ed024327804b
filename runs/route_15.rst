route_15: release build of the route_14 scripts, and a cut-off sign-off
========================================================================

Input: a clean clone at commit ``120ea88``, ``make layout THREADS=6``: the
scripts of run route_14 with the ECO hold margin of 0.05 ns. Flow and GDS
took 17 minutes.

Layout
------

Global routing left 1,897 gcell edges over the adjusted capacity, all with
free tracks; detailed routing ended with no violation. The ECO stage's own
extraction read no setup violation and a worst hold slack of +0.05 ns.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` started on this layout,
but the machine was stopped while DRC, LVS and the mutants were still
running, so the run has no verdict and no row in ``runs/signoff.csv``.
Before the stop these checks had printed a pass: lock, design, size, bench,
structure, crossings, equiv, antenna, coverage, placement, parasitics,
electrical (19 of 19), slack (36 of 36), corners, gatesim, grid, clocks
(16 of 16), constrained, exceptions and sdc. Its timing figures:

=====================================  ======================================
item                                   figure
=====================================  ======================================
setup, slow                            +0.138 ns at ``afe_a_data[0]``
hold, ``func``                         +0.223 ns fast, +0.640 ns slow
hold, ``scan_shift``                   +0.015 ns fast
=====================================  ======================================

The AFE output setup, the shift-mode port skew, the clock-pin slew and the
data-pin slew that failed in run signoff_02 all passed here. DRC and LVS
were not seen on this layout; its GDS still had no Activ and GatPoly fill,
so the density items of run signoff_02 would have stood (see run route_16).
