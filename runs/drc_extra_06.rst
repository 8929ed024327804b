drc_extra_06: the kit's whole DRC deck on release 1.6's GDS
===========================================================

``make drc-extra THREADS=4`` (``signoff run signoff/cutworm_tx_drc.toml
--only drc -j 4``) on the build of run signoff_15 (release 1.6, commit
``6430fe9``, layout route_38), on the GDS that run checked (SHA-256
``463d8d00…``, seal ring and fill), from 15:21 to 16:46 on 2026-12-29
(1 h 25 min). Beside it ran only the hand-off views of record handoff_08
(2 minutes) and one CI run (9 minutes); no whole sign-off ran, after run
drc_extra_05 beside one had left the machine short of memory. The largest
resident size that ``time -v`` reported was 10,757,360 kB. It ended::

  PASS  drc          3 of 3 items passed, 5090 s

The three items are ``gds/wires`` (0 shapes of the database missing from
the GDS), ``gds/cells`` (0 cells differ) and ``deck`` (863 KLayout rules
and the density deck). Times and markers per deck, from the deck logs
(their "completed in" lines and the rules that each log lists) and their
marker databases:

=====================================  ===========  =======  =======================
deck                                   rules        time     markers
                                       listed
=====================================  ===========  =======  =======================
extra rules, front end (NW, …)         194          3,698 s  0
extra rules, LU.a                      1            660 s    0
extra rules, LU.c, LU.c1               2            1,133 s  0
extra rules, LU.d                      1            1,211 s  0
extra rules, LU.d1                     1            1,092 s  0
extra rules, metal (M1.c, …)           93           805 s    0
main rules, front-end part             n/a          520 s    0
main rules, wells                      n/a          374 s    0
main rules, back-end part              n/a          779 s    1,017 inside the kit's
                                                             pad cells, not counted
density                                n/a          1,864 s  0
=====================================  ===========  =======  =======================

The 1,017 markers of the back-end part are the rules ``Pad.fR_*`` where a
bond pad meets its I/O cell, both the kit's cells, which sign-off leaves
out as black boxes, as in run drc_extra_04 on release 1.5. Inside the pad
cells the own check ``pad_rules`` runs the main and extra rules (run
signoff_15: no marker that the kit's cells do not give alone). The SRAM
macros are not checked inside.

This is the first run of the whole deck on release 1.6. It replaces the
argument of run pad_rules_01, that release 1.6's GDS differs from release
1.5's only on TopVia2 at the VDD pads, by a run of its own.
