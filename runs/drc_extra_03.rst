drc_extra_03: the kit's whole DRC deck on release 1.4's GDS
===========================================================

``make drc-extra THREADS=4`` (``signoff/cutworm_tx_drc.toml``, ``--only
drc -j 4``) in the clean clone of run signoff_12, on the GDS that run
signed, with nothing else running, from 05:21. The GDS-against-database
check took 24 minutes, and the decks then ran four at a time, one core
each. The session ended the run at 06:40, before the front-end deck and
the main rules' back-end part had ended, so the check has no verdict.

================================================  =====  =======  =======
deck                                              rules  time     markers
================================================  =====  =======  =======
LU.a                                              1      577 s    0
LU.c, LU.c1                                       2      1,070 s  0
LU.d                                              1      1,386 s  0
LU.d1                                             1      1,119 s  0
metal, via, metal fill, slits                     88     1,008 s  0
extra density                                     7      1,891 s  0
main rules, front-end part                        41     540 s    0
main rules, wells                                 9      409 s    0
main rules, back-end part                         n/a    not      unknown
                                                         ended
front end (NW, PWB, NBL, Act, AFil, TGO, Gat, …)  179    not      unknown
                                                         ended
================================================  =====  =======  =======

The front-end deck ran from 05:46 to the end of the session, 54 minutes
on one core, as in run drc_extra_02, where it ran over 85 minutes. LU.d
ended here for the first time on a GDS with the feeds in pieces and the
1.0 um fill. The whole sign-off of run signoff_12 passed the main and
density rules on the same GDS.
