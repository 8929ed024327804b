drc_extra_02: the kit's whole DRC deck on the GDS of change_03
===============================================================

``make drc-extra`` (``signoff run signoff/cutworm_tx_eco_drc.toml --only
drc -j 4 --out build/signoff/drc_extra``) in the working tree at commit
``dd07c3a``, on the ECO layout of run change_03: supply feeds in pieces of
at most 30 um, and metal fill bars of 1.0 um. The GDS was made by the make
rule's three commands run by hand (record change_03). KLayout's layout
comparison (``LayoutDiff``) found it identical to the GDS that run
signoff_11 made with the rule in its clean clone and signed; the same
comparison reported a difference against a GDS with release 1.2's feeds,
so it can fail.

First attempt, beside the whole sign-off
----------------------------------------

Started at 11:18 beside run signoff_11. Its check of the GDS against the
database ran 53 minutes, and the
decks then ran four at a time. Available memory fell to 0.5 GB of 47 GB
several times from 12:54, with the whole sign-off's routing check holding
21 to 24 GB; the front-end deck (then at 7 GB, 45 minutes in) was stopped
at 12:57 and the rest of the run at 13:11, so that the whole sign-off
could end. The decks that had ended:

==========================  =====  ========  =======
deck                        rules  time      markers
==========================  =====  ========  =======
LU.a                        1      1,197 s   0
LU.c, LU.c1                 2      2,075 s   0
density (Slt.i, global)     7      3,252 s   0
==========================  =====  ========  =======

The global coverage that the density deck printed: Metal1 45.63%, Metal2
39.53%, Metal3 46.33%, Metal4 47.54%, Metal5 44.66% (35 to 60%),
TopMetal1 54.91%, TopMetal2 49.67% (25 to 70%).

Second attempt
--------------

Started at 13:12, when the whole sign-off had its DRC and LVS left.
Its check of the GDS against the database took 54 minutes, to 14:06, and
the decks then ran four at a time, each on one core. To reach the metal
deck, which holds the rules of findings X1 and X2, within the session, the
LU.d deck was stopped at 14:24 as it started, and the metal deck took its
place. At 15:18, when these records were written:

==========================  =====  ========  ==========================
deck                        rules  time      markers
==========================  =====  ========  ==========================
LU.a                        1      1,058 s   0
LU.c, LU.c1                 2      2,023 s   0
metal, via, metal fill,     88     1,604 s   0 (run drc_extra_01:
slits                                        1,930,074 in 6 rules)
LU.d                        1      stopped   not run on this GDS
LU.d1                       1      1,894 s   0
density (Slt.i, global)     7      3,132 s   0
front end                   179    running   from 14:06
wells                       9      640 s     0
main rules, tiled           591    running   from 14:59; 0 in run
                                             signoff_11
==========================  =====  ========  ==========================

The six rules that broke in run drc_extra_01 hold no marker now:
M2Fil.a1, M3Fil.a1, M4Fil.a1 and M5Fil.a1 (fill width) and Slt.c.TM1 and
Slt.c.TM2 (width without slits), and neither do the other fill rules
(M1Fil.a1 to M5Fil.b and .d, TM1Fil, TM2Fil) or slit rules of the deck.
The check's verdict was not reached, and nothing here counts as a pass of
the front-end or LU.d rules on this GDS (review finding X3). The run was
left going when the session's records were written, and a stop of the
session ends it.
