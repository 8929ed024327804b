signoff_03: whole sign-off with decoupling cells and front-end fill
===================================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone at
commit ``cd86f33`` (layout of run route_16), signoff 1.6d, 91 minutes
with the own checks. Its row in ``runs/signoff.csv`` was lost with the
clone's build folder, so its figures are given here.

Verdict: ``SIGNOFF FAIL``, 26 checks passed; failed ``slack``; open
``routing`` and ``drc``. Own checks: 8 passed, ``clock_report`` and
``forwarded_clocks`` failed.

=================  ======  ==================================================
check              result  figure or first failure
=================  ======  ==================================================
slack              FAIL    hold in ``scan_shift`` at fast -0.026 ns, from
                           ``scan_en`` to two SCE pins; setup +0.137 ns
drc                open    M2Fil.h to M5Fil.h: 13, 13, 11 and 17 windows of
                           800 um under 25%, all over the core; Activ,
                           GatPoly and Metal1 density pass; no other rule
lvs                pass    30 of 30, with the decoupling cells
routing            open    ``top_layer``: the signal ports' bond pads on
                           TopMetal2 (pending, ``tool:``)
mutants            pass    26 of 30 and 18 of 20; six survivors (below)
power, ir          pass    51.3 mW; drop within the limit
clock_report       FAIL    core_clk pins 2.147 to 2.856 ns at slow (0.708 ns)
forwarded_clocks   FAIL    falling data lead their clock by up to 0.630 ns
                           at slow (port b) and 0.673 ns at fast
utilization        pass    1,166,246 um2 of cells and 1,664,351 um2 of
                           SRAMs over 5,641,503 um2, 50.17%
hold_buffers       pass    2.62% of cell area
=================  ======  ==================================================

The hold miss::

  fail hold/scan_shift/fast_1p32V_m40C: -0.026374 ns (at least 0), scan_en
  to u_core.u_ifft.u_delay_line_64.write_pointer[1]$_DFFE_PN0P_/SCE;
  2 of 26866 endpoints miss

Diagnosis
---------

On that path sign-off's capture clock arrived 0.17 ns later than the ECO
stage's extraction had it (1.353 against 1.18 ns at fast), and the late
IFFT registers at slow sit behind long clock nets. The ECO's extraction
read every cut at 0.002 ohm: the platform's RC file gives the estimates
2 ohm a cut and leaves that figure in the database, where the extractor
takes it in ohms. The technology LEF gives 20 ohm (Via1 to Via4), 4 ohm
(TopVia1) and 2.2 ohm (TopVia2).

Survivors of the mutant draw: ``ev_long`` without reset (unpacker),
``item_kind[1]`` and ``load_miso`` in the SPI shift register, the twiddle
SRAM's enable stuck at 1, the core reset's scan mux select stuck at 1, and
``carrier_ready`` in the unpacker's upper walk. The bars pass, but each
needs a better test.

Fixes, checked with ``signoff run --only parasitics,slack,clocks,electrical``
on the new ECO output and the own clock report on its parasitics (commit
``6a1277b``):

=========================================  ========  ========  =========
ECO stage                                  hold      skew at   result
                                           (fast)    slow
=========================================  ========  ========  =========
as in this run                             -0.026    0.708     fail
LEF cut resistance, buffer upsizing kept   pass      1.208     fail
LEF cut resistance, no upsizing            pass      0.505     pass
=========================================  ========  ========  =========

The scan inputs' hold repair also reads a minimum input delay 0.1 ns
lower, which put a buffer on the ``scan_en`` trunk. The metal fill over
the core is added by ``flow/fill.py`` from commit ``f269907``.
