route_38: release 1.6, release 1.5 with the VDD feeds' cuts off the pads' pins
=============================================================================

Input: release 1.5's RTL, constraints and scripts, with one change in
``flow/pdn_feed.tcl``: where a core supply pad has its own TopMetal2 pin over
its TopMetal1 rail (the four ``sg13g2_IOPadVdd``), the feed puts no TopVia2
cuts over that rail (run pad_rules_01 gives the cause). ``make signoff
THREADS=8`` on a clean clone of commit ``6430fe9`` (run signoff_15) built it
from an empty build folder on 2026-12-29, the final DEF in 4 minutes and the
GDS with seal ring and fill in 37 more.

For comparison, commit ``5afdfc8`` (release 1.5) was built the same day from
a clean clone with ``make layout THREADS=4``. Its repair-stage DEF is
route_37's (SHA-256 ``c4290e72…``), so release 1.5 rebuilds exactly. Both
builds give the same synthesized netlist (MD5 ``55ab9cd7…``) and placed
netlist (``placed.v`` SHA-256 ``88caa2b0…``).

=====================================  ===========================  ===========================
figure                                 release 1.5 (5afdfc8)        release 1.6 (6430fe9)
=====================================  ===========================  ===========================
TopVia2 cuts per VDD feed, grid stage  513, 513, 504, 558           324, 324, 315, 369
TopVia2 cuts per VSS feed              439, 342, 558, 144           439, 342, 558, 144
final DEF, SHA-256                     ``a79859ea…``                ``36ada9a2…``
final DEF sections that differ         --                           SPECIALNETS only: 672
                                                                    TopVia2 cuts fewer
final GDS, layers that differ (XOR)    --                           TopVia2 only, 452.2 um2,
                                                                    at the VDD pads
=====================================  ===========================  ===========================

Components, pins, signal nets and their wires are identical, so timing,
extraction and the router's checks are those of route_37; the sign-off of
release 1.6 is run signoff_15. The final DEF's wire-order step found the
same one split net as in release 1.5 and wrote it in reversed order::

  def_order: 73826 routed signal nets read, 1 split: _009485_
  def_order: after reordering, 0 split:

The picture is release 1.6's final DEF; at this scale it shows no
difference from route_37's.
