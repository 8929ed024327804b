route_17: extraction with the LEF's cut resistance, and metal fill
==================================================================

Input: a clean clone at commit ``f269907``; the scripts of run route_16
with the ECO stage and fill of commits ``6a1277b`` and ``f269907`` (see run
signoff_03 for the causes).

Changes
-------

* The ECO stage extracts with the cut resistance of the technology LEF
  (20 ohm for Via1 to Via4) in place of the 0.002 ohm that the platform's
  RC file left in the database, and no longer sizes up clock buffers.
* The scan inputs' hold repair reads a minimum input delay 0.1 ns lower.
* ``flow/fill.py`` adds Metal2 to Metal5 fill bars over the routed core.

Results
-------

Global routing and detailed routing are those of run route_16 (1,897
gcell edges over the adjusted capacity, no violation after detailed
routing). The ECO stage inserted 237 hold buffers, against 445 in run
route_16, and its own extraction read no setup violation and a worst hold
slack of +0.09 ns. The whole sign-off of this layout is run signoff_04.

The fill script's report::

  fill: 35783 tiles, Activ:filler 413651 um2 (4.07% of the die),
  GatPoly:filler 180346 um2 (1.77%)
  fill: over the core, 7 blocks left out; Metal2 414614 bars, 331691 um2;
  Metal3 496777 bars, 397422 um2; Metal4 540147 bars, 432118 um2; Metal5
  582304 bars, 465843 um2

The metal fill step is slow: about an hour for the whole GDS step on this
die, most of it in the fill of the core.
