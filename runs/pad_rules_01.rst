pad_rules_01: the kit's rules on the pad ring of releases 1.5 and 1.6
======================================================================

Release 1.5's final GDS breaks the kit's TopVia2 rules TV2.a (a cut of
0.9 um, no other width) and TV2.b (cuts at least 1.06 um apart) at its
four core VDD pads, although its whole sign-off (run signoff_14) passed
``drc`` and the kit's whole deck passed in run drc_extra_04. This record
gives the cause, the own check that now shows such faults, and its results
on both releases. Everything here ran on 2026-12-29 on this machine.

Why sign-off passed it
----------------------

Sign-off's ``drc`` item reads the kit's pad, filler and corner cells as
black boxes: it runs the decks on the GDS and leaves out every marker
inside such a cell. drc_extra_04 did the same with the extra rules. The
faults lie inside the VDD pads' outlines, on the pads' own TopMetal1 rail,
so both left them out.

Cause
-----

``sg13g2_IOPadVdd`` has a TopMetal2 pin over the whole pad, from
x = 5 to 75 um and up to y = 156.5 um in the cell, and 224 TopVia2 cuts of
its own, 0.9 um on a 2.0 um pitch from y = 142.55 to 156.35 um, that join
that pin to its inner TopMetal1 rail (y = 140 to 158 um). The supply feed of
``flow/pdn_feed.tcl`` enters the pad on TopMetal2 and put an array of cuts
on its own 2.2 um pitch over the same rail. Where a cut of each array
overlapped, the two merged into one shape wider than 0.9 um (TV2.a), and
where they came close without touching, they stood under 1.06 um apart
(TV2.b). ``sg13g2_IOPadVss`` has no TopMetal2 over its inner rail, so the
VSS feeds' cuts there stand alone.

.. image:: pad_rules_01.png
   :width: 700px
   :alt: TopMetal1, TopVia2 and TopMetal2 at the inner rail of pad u_pad_vdd_north_1, releases 1.5 and 1.6

The picture shows the inner rail of the VDD pad ``u_pad_vdd_north_1`` in
both final GDS files (``runs/pad_rules_01_closeup.py``): TopMetal1 blue,
TopVia2 red, TopMetal2 green. On the left the feed's cuts overlap the
pad's own; on the right only the pad's own remain.

Fix (release 1.6): where the pad has its own TopMetal2 pin over the rail,
the feed puts none of its cuts there and joins the pin on TopMetal2 alone;
its cuts where it drops to its own TopMetal1 outside the pad stay. In the
power grid stage's log each VDD feed now has 189 cuts fewer (324, 324, 315
and 369 against 513, 513, 504 and 558), and the VSS feeds are unchanged
(439, 342, 558 and 144). After the feeds are split into pieces, the final
DEF of release 1.6 has 672 TopVia2 cuts fewer than release 1.5's, all on
VDD, and no other difference: a comparison section by section of the two
final DEFs, each built here from a clean clone of its commit (5afdfc8 and
6430fe9), found COMPONENTS, PINS, NETS, VIAS and BLOCKAGES identical and in
SPECIALNETS only those 672 lines removed. The placed netlist is the same
(``placed.v`` SHA-256 ``88caa2b0…``).

The final GDS files of the two clean clones, with seal ring and fill,
were compared layer by layer by an XOR in KLayout (``runs/pad_rules_01_xor.drc``,
deep mode, 7 min 35 s).
56 of the 57 layers are identical; only TopVia2 (133/0) differs, by
452.2 um2 in all, inside the pad ring's outline from (660.75, 282.25) to
(1754.85, 3568.85) um, the places of the four VDD pads. So the extra
rules' clean result of run drc_extra_04 outside the pad cells holds for
release 1.6, whose GDS differs only there, and inside the pad ring the
check below runs those rules on both releases.

The check
---------

``signoff/checks/pad_rules.py`` (``make check-pad_rules``, one of ``make
checks``, on the final GDS; ``make pad-rules`` on the placed DEF, a CI
step, since the feeds are drawn with the floorplan) writes two copies of
the pad ring: the kit's 419 pad, filler, corner and bond pad cells as
placed, with their own layout, and the same with every other shape that
comes within 10 um of them, taken whole. A DEF is read with the LEF views
and the platform's GDS as the cells' layout. It runs the kit's
``run_drc.py`` with main and extra rules, density left out, on both copies,
and fails on every marker that the kit's cells alone do not give in the
same place, and on a deck that did not finish.

Results
-------

================================  ==========  ============================  =======  ========
layout                            shapes      new markers                   result   time
================================  ==========  ============================  =======  ========
release 1.5, placed DEF           5,455       TV2.a 528, TV2.b 2,156        fail     7 min 34
release 1.5, placed DEF, before   5,455       (extra rules on the kit-only  fail     4 min
the one-thread fix                            copy stopped on signal 11)
release 1.6, placed DEF           3,439       none                          pass     6 min
release 1.5, final GDS            271,287     TV2.a 528, TV2.b 2,156        fail     8 min 3
release 1.6, placed DEF, in CI    3,439       none                          pass     7 min 41
release 1.6, final GDS            269,271     none                          pass     5 min 4
================================  ==========  ============================  =======  ========

The shapes column counts the other shapes within 10 um of the kit's cells;
the 2,016 more of release 1.5's placed DEF are its 672 extra cuts with
their two metal shapes each. The kit's cells alone give the same markers
on every layout, all left out as the kit's own: Pad.d1R 4, Pad.fR_M2 601,
Pad.fR_M3, _M4, _M5 and _TM1 79 each, Pad.fR_TM2 100, Pad.kR 144 and
metal1_pin_Offgrid 420. On release 1.5's placed DEF the report reads::

  TV2.a                       528      0          528
  TV2.b                       2156     0          2156

  * TV2.a: polygon: (1595.55,3556.55;1595.55,3557.45;1595.75,3557.45;1595.75,3557.85;1596.65,3557.85;1596.65,3556.95;1596.45,3556.95;1596.45,3556.55)

  result: fail

The marker is two overlapping 0.9 um cuts, one of each array, merged.

The first run on release 1.5's placed DEF ended with ``check cannot run:
the kit's extra rules did not finish on pad_ring_kit``: KLayout 0.30.8
stopped on signal 11 in the extra rules' deck, in deep mode with 15
threads, and the kit's runner went on and wrote its summary. The check
failed, as it must. The same deck on the same copy, run again alone, ended
with 15 threads in 306 s and with 2 threads in 321 s. The check now runs
each part of the deck on one thread (commit 6430fe9). The first release
1.6 placed DEF's pass above was run before that change, with 15 threads a
part. The row "in CI" is the CI step ``pad-rules`` on a clean clone of
commit 8a8cbe8, one thread a part, while the first sign-off attempt of
run signoff_15 shared the machine. The release 1.6 final GDS row is the
own check in run signoff_15, on its own after the sign-off; its time is
that between the check's first and last files.
