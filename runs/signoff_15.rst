signoff_15: whole sign-off of release 1.6
=========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit ``6430fe9``, signoff 1.6d, on 2026-12-29, with the build folder
under ``/var/cache``. The clone built release 1.6 from an empty build
folder: synthesis and layout from 04:21, the final DEF at 04:25 and the
GDS with seal ring and fill at 05:01 (layout record route_38).

The first sign-off on that layout started at 05:02 in a clone outside the
project's folder, where the lock file is not found (``N/A lock``). At
05:41, after ``rtl`` had passed, the sign-off command was killed for want
of memory: the kit's whole DRC deck (run drc_extra_05) ran beside it. The
own checks that ``make signoff`` runs next then ended ``10 passed, 1
failed``: ``pad_currents`` failed with ``check cannot run: no power report``,
as it must when sign-off wrote no report. drc_extra_05 was stopped.

The clone was moved into the project's folder and the sign-off run again
alone on the same build, from 05:58 to 07:06 (68 minutes), followed by the
own checks to 07:18. This second run is signoff_15.

Verdict
-------

``SIGNOFF OPEN cutworm_tx (not signed off): 27 passed; open: routing,
slack; not applicable: frozen, rebuilt, levels, faults, record``. Release
1.6 is not signed off: both open items are rows of ``signoff/pending``, as
in run signoff_14. ``lock`` passed (2 of 2).

``routing`` is open on its ``tool:`` row only (the bond pads on
TopMetal2), tried again with the same reading, and ``slack`` on the AFE
output setup at a 45/55% duty cycle only::

  fail output_setup/func/slow_1p08V_125C: -0.22988 ns (at least 0), u_core.u_tx_out.u_port_a.data[2]$_DFF_NN0_/Q to afe_a_data[2]; 24 of 33 endpoints miss, by 5.139 ns in all
  fail output_setup/func/typ_1p20V_25C: -0.22363 ns (at least 0), u_core.u_tx_out.u_port_a.data[2]$_DFF_NN0_/Q to afe_a_data[2]; 24 of 33 endpoints miss, by 5.103 ns in all
  fail output_setup/func/fast_1p32V_m40C: -0.20952 ns (at least 0), u_core.u_tx_out.u_port_b.data[10]$_DFF_NN0_/Q to afe_b_data[10]; 24 of 33 endpoints miss, by 4.892 ns in all

Item times: ``drc`` 3 of 3 at 3,777 s, ``lvs`` 30 of 30 at 4,084 s,
``mutants`` 2 of 2 at 2,125 s, ``power`` 5 of 5 at 1,122 s. ``drc`` ran
the kit's main and density rules and notes, as before, that the pad,
filler and corner cells are black boxes, that the extra rules were not
run, and that 1,017 markers inside black boxes where a bond pad meets its
I/O cell were not counted. The pad ring is checked by the own check
``pad_rules`` below.

==================  ======  ===============================================
class               result  figures
==================  ======  ===============================================
timing              open    AFE output setup -0.230 ns (slow), -0.224
                            (typical), -0.210 (fast) at 45/55%; other
                            setup +0.315 ns or better; hold +0.057 ns;
                            electrical 19 of 19
physical            open    parasitics 3 of 3; DRC clean (main and
                            density rules; 1,017 markers inside the kit's
                            pad cells not counted), LVS 30 of 30, antenna
                            1 of 1, grid 11 of 11, macros 31 of 31;
                            routing open on its tool row
power               pass    51.11 mW; IR drop 0.098% (1.17 mV, VSS;
                            VDD 0.097%)
function            pass    bench 9 of 9, gatesim 8 of 8, rtl 7 of 7,
                            equiv 6 of 6; coverage 100% lines and
                            branches; mutants 30 of 30 and 19 of 20
goals               pass    7 of 7: 100 MS/s at both guard limits, latency
                            4,147 (G = 32) and 4,146 (G = 1,024) cycles
own checks          pass    11 of 11: clock insertion 1.26 to 2.91 ns and
                            skew 0.556 ns at slow, forwarded clocks
                            0.342 ns slow and 0.208 ns fast, utilization
                            52.01%, hold buffers 2.79%, pad current
                            10.6 mA, scan shift through 2,113, 2,113,
                            2,113 and 2,114 bits, signal layers, TopMetal2
                            spacing, clock slew, reset X check, and
                            ``pad_rules``: the kit's main and extra rules
                            on the pad ring, 269,271 other shapes, no new
                            marker
==================  ======  ===============================================

The control draw of mutants again left ``rtl/unpacker.sv:248`` alive
(``carrier_ready`` after a high half, 19 of 20). The bench now also
catches the mutant of ``rtl/tx_out.sv`` line 290 (review finding P2); the
mutant draws of this run did not include it (``mutants.csv`` names lines
128, 207 and 243 of that file).

Every sign-off figure of the table equals signoff_14's: release 1.6 differs from
release 1.5 only by 672 TopVia2 cuts of the VDD feeds at the pads (run
route_38). The 22 figures of ``--record`` equal those already in
``runs/signoff.csv`` to the digits that the log prints, so that file was
not changed.
