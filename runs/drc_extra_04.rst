drc_extra_04: the kit's whole DRC deck on release 1.5's GDS
===========================================================

``signoff run signoff/cutworm_tx_drc.toml --only drc -j 4`` (what ``make
drc-extra`` runs) in the main build, on the GDS of layout route_37 (SHA-256
``157deefc…``, streamed from the repair stage's DEF ``c4290e72…``), from
08:31 to 10:12 on 2026-12-28, beside the whole sign-off of run signoff_13.
The GDS-against-database check took 26 minutes, and the decks then ran four
at a time, one core each. It is the first run of the whole deck on this
design that ended::

  PASS  drc          3 of 3 items passed, 6042 s
        note: not counted: 1017 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The three items are ``gds/wires`` (0 shapes of the database missing from the
GDS), ``gds/cells`` (0 cells differ) and ``deck`` (863 KLayout rules and
the density deck). Times and markers per deck, from the deck logs and their
marker databases:

================================================  =====  =======  =======
deck                                              rules  time     markers
================================================  =====  =======  =======
front end (NW, PWB, NBL, Act, AFil, TGO, Gat, …)  179    4,474 s  0
LU.a                                              1      651 s    0
LU.c, LU.c1                                       2      1,143 s  0
LU.d                                              1      1,446 s  0
LU.d1                                             1      1,366 s  0
metal, via, metal fill, slits                     88     1,051 s  0
extra density                                     7      1,973 s  0
main rules, front-end part                        41     702 s    0
main rules, wells                                 9      460 s    0
main rules, back-end part                         n/a    1,020 s  1,017 inside the kit's
                                                                  pad cells, not counted
================================================  =====  =======  =======

The 1,017 markers of the back-end part are the rules ``Pad.fR_*`` where a
bond pad meets its I/O cell, both the kit's cells, which sign-off leaves
out as black boxes. The SRAM macros, pads, corners and pad fillers are
not checked inside.

The clean clone of commit ``b63ac8b`` (run signoff_14) built the same
repair-stage DEF (``c4290e72…``), from which its GDS is streamed in the same
way; the checked GDS and that run's differ in the file's time stamps, and
their shapes were not compared.
