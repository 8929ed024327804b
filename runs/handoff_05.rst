handoff_05: hand-off views of the release 1.3 layout of run signoff_11
======================================================================

``make eco-handoff THREADS=4`` in the clean clone of run signoff_11 (after
``git pull`` to commit ``34cc320``, which changes no layout input), on the
ECO layout of run change_03 with the GDS that the run signed and on its
sign-off extraction. It took 4 min 6 s and ended ``hand-off views: 13 of 13
passed``. Each timing model was written in a session of its own corner,
from the constraints without their driving-cell lines.

====================================  ==============  ===============================
view                                  bytes           source
====================================  ==============  ===============================
``gds/cutworm_tx.gds``                202,778,108     seal ring and the wide fill
``lef/cutworm_tx.lef``                1,236,180       abstract of the final layout
``verilog/cutworm_tx.v``              10,466,167      netlist without supply pins
``verilog/cutworm_tx.supplies.v``     25,748,613      netlist with supply pins
``lib/cutworm_tx_<corner>.lib``       53,891 to       timing model of the ports,
                                      53,914          mode ``func``, one per corner
``spef/cutworm_tx.<corner>.spef``     80,941,562 to   sign-off's extraction, one per
                                      80,941,565      corner
``sdc/func.sdc``, ``scan_shift.sdc``  5,444, 1,918    the constraints of each mode
====================================  ==============  ===============================

Against run handoff_04 (change_02) only the GDS differs in size, by the
wider fill bars and the supply feeds in pieces; the abstract, netlists and
timing models have the same sizes. In the same clone, ``make
pad-list-doc`` and ``make clock-report-doc`` with ``RUN=change_03`` and
the ECO layout's DEF, netlist and the run's extraction wrote the pages
``doc/pad_list.rst`` and ``doc/clock_report.rst``; apart from the lines
that name the run, commit and extraction, they are the same as those of
change_02, the failing part of the clock report included (scan_clk's skew
of 0.683 ns in mode scan_shift at slow, run handoff_03).
