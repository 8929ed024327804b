change_03: the ECO stage with the supply feeds in pieces, and the wide metal fill
==================================================================================

Input: the layout of run change_02 (the same cones, the same release 1.2
database) with two changes to the project's own shapes that run
drc_extra_01 found against the kit's extra rules, at commits ``3a5a4bc``
(metal fill) and ``0b5eaa9`` (ECO stage):

* the ECO stage (eco/feeds.tcl, sourced by eco/layout.tcl after the
  filler) splits each core supply feed wider than 30 um into pieces 6 um
  apart, each with the TopVia2 cuts of the feed that lie wholly inside it,
  against Slt.c.TM1 and Slt.c.TM2 (no TopMetal1 or TopMetal2 wider than
  30 um without slits);
* the ECO's GDS takes flow/fill.py in its wide mode: metal fill bars of
  1.0 um across the routing direction, against M2Fil.a1 to M5Fil.a1 (1.0
  um minimum fill width), where release 1.2's narrow bars were 0.4 um.

What the stage did
------------------

The cone, the sweep, the placement and the routing are those of run
change_02: 16 cone cells and one fanout buffer in, 12 cells swept, 7 fill
and 14 decoupling cells removed under the new cells, 36 nets routed again
with 0 violations and 0 antenna violations, ``mac_buf_free``'s D input at
4.761 ns setup and 0.470 ns hold slack on the stage's extraction. The
netlist's MD5 sum still begins ``78ade2658074``.

The supply feeds (messages FLW-1330 to FLW-1336 of the stage's log):

====  ========  =======  ======  ==============  ============
net   at x, um  width    pieces  piece width     cuts kept
====  ========  =======  ======  ==============  ============
VDD   660       60       2       27              441 of 504
VDD   773       60       2       27              450 of 513
VDD   1,595     60       2       27              450 of 513
VDD   1,696     60       2       27              495 of 558
VSS   808       60       2       27              492 of 558
VSS   910       50       2       22              351 of 439
VSS   1,732     40       2       17              254 of 342
VSS   1,844     20       1       20 (whole)      as before
====  ========  =======  ======  ==============  ============

The cuts under the 6 um gap and within 1.2 um of a piece's edge go; each
piece keeps 127 to 248 cuts. The supply checks that release 1.2's grid
script runs (``check_power_grid`` on VDD and VSS, and 5 um between
TopMetal2 lines wider than 5 um that run side by side for over 50 um)
passed on the result when run on it by hand. The stage's own guard
(FLW-1335: no piece may join other shapes of its net into more than 30
um) was seen to stop the stage when the gap was set to 0.

Judged before the whole sign-off
--------------------------------

``signoff run signoff/cutworm_tx_eco.toml --only frozen,goals -j 2``
(own --out) on this layout: frozen 7 of 7 (190 s); ``cells_added`` 17,
``cells_removed`` 12, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 56, two more than change_02 (VDD and VSS, whose special
wires changed). The goals on the bench's figures and the die area errored,
as in change_02, because that run leaves out the bench and placement.

The metal fill was judged on the fill's own estimate of window coverage,
printed by flow/fill.py on this layout's GDS (below), before the kit's
density rules ran in the whole sign-off.

The GDS
-------

The seal ring and the kit's metal filler as in release 1.2, then
``flow/fill.py -rd bars=wide -rd threads=6``. The three steps were run by
hand, with the commands of the make rule, in a scratch folder while the
rule was being changed, and the result was copied to the working tree's
``build/eco/layout/final.gds`` for run drc_extra_02; ``make signoff`` in a
clean clone (run signoff_11) made its own GDS with the rule.

* Seal ring: under 1 min. The kit's metal filler: 33 min. The script: 40
  min (37 min on the same input with the release 1.2 GDS's own fill taken
  out, where its narrow bars had taken 106 min in run signoff_10's clone).
* Activ and GatPoly tiles as before: 36,097.
* Metal bars over the core, outside the 7 SRAM blocks:

======  =========  ===========  ===========  ====================
metal   bars       of 1 x 4 um  area, um2    narrow bars (change_02)
======  =========  ===========  ===========  ====================
Metal2  192,189    57,044       363,321      393,088, 314,470 um2
Metal3  182,147    93,003       461,156      479,784, 383,827 um2
Metal4  231,235    110,330      562,225      510,820, 408,656 um2
Metal5  175,511    113,876      517,139      546,368, 437,094 um2
======  =========  ===========  ===========  ====================

* The fill's own estimate of coverage in the density rules' 54 windows of
  800 um: Metal2 27.5 to 44.9%, Metal3 29.0 to 55.0%, Metal4 30.1 to
  56.4%, Metal5 27.2 to 52.2%, against 25 to 75% (M2Fil.h to M5Fil.h and
  .k). The lowest windows lie over the middle of the core, at (1200, 1200)
  and (1200, 1600) um. The kit's density rules judge the GDS in the whole
  sign-off.

The pictures, drawn from this GDS with KLayout: the feed of VDD at 773 um
on the north side in two pieces (``change_03_feed.png``: TopMetal1 blue,
TopMetal2 red, TopVia2 green), and 40 x 30 um of Metal2 in the core with
the new bars (``change_03_fill.png``: wires blue, fill orange, the larger
squares are the kit filler's). ``change_03.png`` is the layout picture of
``make eco-picture``.
