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
