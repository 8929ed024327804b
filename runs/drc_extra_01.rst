drc_extra_01: the kit's whole DRC deck on the ECO's GDS
========================================================

``signoff run signoff/cutworm_tx_eco_drc.toml --only drc -j 4 --out
build/signoff/drc_extra`` (``make drc-extra``) in the working tree, on the
ECO layout of run change_02 and its GDS with seal ring and fill, the same
layout and GDS that run signoff_10 signed. The configuration includes the
ECO's and sets ``decks.extra_rules``, so the drc check runs the kit's main
and density rules and its extra rules: the front-end and fill rules, the
latch-up rules and the metal, via and metal-fill rules.

A first run, started at 04:57 beside the whole sign-off of run signoff_10,
was stopped at 06:13, when the two runs together left 6 GB of the
machine's 47 GB free. Its check of the GDS against the database took 50
minutes, and of the extra decks only LU.a ended (0 markers, 1,034 s). The
second run started at 07:03, once signoff_10's decks had ended.

The second run
--------------

Its check of the GDS against the database (0 shapes missing, 0 cells
different) took 49 minutes, from 07:03 to 07:52. The decks then ran four
at a time, each on one core in the kit's flat mode for the extra rules.
At the end of this session, 09:16, the latch-up, metal, via, metal-fill,
slit, density and well decks had ended; the front-end deck (181 rules of
NWell, PWell, Activ, Activ fill, thick gate oxide, GatPoly, GatPoly fill and
pSD) had run 86 minutes without an end, and the main rules, which run
signoff_10 passed on this GDS, were running again in tiles. The check's
verdict was therefore not reached, and nothing below counts as a pass of
the front-end rules.

=======================================  =====  ===========  ==============================
deck                                     rules  time (s)     markers
=======================================  =====  ===========  ==============================
latch-up LU.a                            1      896          0
latch-up LU.c, LU.c1                     2      1,680        0
latch-up LU.d                            1      2,059        0
latch-up LU.d1                           1      2,189        0
metal, via, metal fill, slits            88     2,015        1,930,074 in 6 rules, below
density                                  7      2,549        0
wells (NWell, nBuLay tables)             9      825          0
front end (extra rules)                  181    not ended    not known
main rules, in tiles                     591    not ended    0 in run signoff_10
=======================================  =====  ===========  ==============================

=============  =========  ==========================================================
rule           markers    cause
=============  =========  ==========================================================
M2Fil.a1       393,088    Metal2 fill narrower than the 1.00 um minimum
M3Fil.a1       479,784    Metal3 fill narrower than the 1.00 um minimum
M4Fil.a1       510,820    Metal4 fill narrower than the 1.00 um minimum
M5Fil.a1       546,368    Metal5 fill narrower than the 1.00 um minimum
Slt.c.TM1      7          TopMetal1 over 30 um wide without a slit
Slt.c.TM2      7          TopMetal2 over 30 um wide without a slit
=============  =========  ==========================================================

Each MxFil.a1 count equals the number of fill bars that ``flow/fill.py``
placed on that metal (its log: 393,088, 479,784, 510,820 and 546,368
bars), and the markers' edge pairs are 0.4 um apart. The cause is the
project's own narrow metal fill over the routed core: bars of 0.4 by
2.0 um, which were chosen to fit between the routed wires where the kit's
filler, which keeps 1.5 to 2 um from every wire, leaves Metal2 to Metal5
under their window density. The fix is in the fill script: bars at least
1.0 um wide with 0.42 um of space (MxFil.b), which fit fewer places, so
the density rules must then be run again with it. That needs a new GDS,
over two hours on this machine, and it was not made in this session. It
is the next change of the ECO flow's fill.

The 14 slit markers lie on the supply feeds between the pad ring and the
core ring, on the south side on TopMetal1 (y 323 to 392 um) and on the
north side on TopMetal2 (y 3517 to 3571 um). ``flow/pdn_feed.tcl`` takes
the widest feed from 60 um down to 20 um that fits between the other net's
straps, and these are 35 to 60 um wide, so they need slits. The fix is in
that script: at most 30 um wide pieces, or slits as the rules Slt.a, Slt.b
and Slt.f give them. That changes release 1.2's supply grid, so it goes
into a new layout release, not into this ECO.

No marker lies on a standard cell, an SRAM or a pad of the kit. The
check's items and a verdict were not written, since the run did not end.
