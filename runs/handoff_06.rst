handoff_06: hand-off views of the release 1.4 layout of run signoff_12
======================================================================

``make handoff THREADS=4`` in the clean clone of run signoff_12, on the
layout of run route_36 with the GDS that the run signed and on its sign-off
extraction. It took 2 min 31 s and ended ``hand-off views: 13 of 13
passed``. Each timing model was written in a session of its own corner,
from the constraints without their driving-cell lines.

====================================  ==============  ===============================
view                                  bytes           source
====================================  ==============  ===============================
``gds/cutworm_tx.gds``                201,270,118     seal ring and the wide fill
``lef/cutworm_tx.lef``                1,229,260       abstract of the final layout
``verilog/cutworm_tx.v``              10,332,978      netlist without supply pins
``verilog/cutworm_tx.supplies.v``     25,876,436      netlist with supply pins
``lib/cutworm_tx_<corner>.lib``       53,889 to       timing model of the ports,
                                      53,920          mode ``func``, one per corner
``spef/cutworm_tx.<corner>.spef``     79,139,051 to   sign-off's extraction, one per
                                      79,139,054      corner
``sdc/func.sdc``, ``scan_shift.sdc``  6,380, 2,520    the constraints of each mode
====================================  ==============  ===============================

The constraints are larger than in run handoff_05 by the duty-cycle
uncertainty between the clock edges. In the same clone, ``make
clock-report-doc RUN=signoff_12`` and ``make pad-list-doc RUN=signoff_12``
wrote the pages ``doc/clock_report.rst`` and ``doc/pad_list.rst``. The
clock report passed in all six parts (three corners in each of the two
modes), and the page is written only from a passing report. The pages say
"with uncommitted changes": the clone's one change was ``runs/signoff.csv``,
which the run's ``--record`` rewrote.

Not checked here: the timing models were not read back into a top-level
timing run, and the LEF abstract was not placed in a chip-level layout.
