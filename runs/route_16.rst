route_16: decoupling cells and front-end fill
=============================================

Input: the scripts of run route_15 with commit ``cd86f33``. Run signoff_02
had failed the kit's density rules after fill: Activ 28.93% and GatPoly
11.30% of the die against 35% and 15%, since the kit's Activ and GatPoly
fill step does not end on a die of this size.

Diagnosis
---------

The core rows held 702,275 two-site fill cells (2.55 mm2), which carry
about 29% Activ and 23% GatPoly of their area, and the free area outside
all cells was 1.37 mm2 (between the core and the pad ring, in the SRAMs'
halos and between the bond pads). Neither alone could carry the missing
0.62 mm2 of Activ and 0.38 mm2 of GatPoly.

Changes
-------

* Ahead of detailed routing, each gap in the rows takes as many
  seven-site decoupling cells as it holds (about 50% Activ and 40%
  GatPoly); the remainders stay free for antenna diodes and the ECO
  stage, which now removes only the plain fill cells. 190,155 cells,
  2.42 mm2, were placed.
* ``flow/fill.py`` puts tiles of Activ:filler and GatPoly:filler in the
  top cell outside every cell: 35,783 tiles, 0.41 mm2 of Activ and 0.18
  mm2 of GatPoly.

Results
-------

Detailed routing ended with no violation, after antenna repair had
mended 222 nets. The ECO stage read no setup violation and a worst hold
slack of +0.04 ns. The kit's density rules, run alone on this GDS:

==========  ======  ==================  ==============================
layer       before  after (route_16)    limit
==========  ======  ==================  ==============================
Activ       28.93%  37.93%              35 to 55%, no window under 25%
GatPoly     11.30%  17.02%              15% or more
Metal1      37.69%  45.73%              no window under 25%
==========  ======  ==================  ==============================

Windows of Metal2 to Metal5 under 25% were left (13, 13, 11 and 17, from
17.4% up), all over the routed core. The whole sign-off of this layout is
run signoff_03.
