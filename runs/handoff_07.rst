handoff_07: hand-off views of the release 1.5 layout of run signoff_14
======================================================================

``make handoff THREADS=4`` in the clean clone of run signoff_14 (commit
``b63ac8b``), on the layout of run route_37 with the final DEF of that run
(run def_order_01), the GDS that the run signed and its sign-off
extraction, from 19:37 on 2026-12-28. It ended ``hand-off views: 13 of 13
passed``. Each timing model was written in a session of its own corner,
from the constraints without their driving-cell lines.

====================================  ==============  ===============================
view                                  bytes           source
====================================  ==============  ===============================
``gds/cutworm_tx.gds``                201,574,406     seal ring and the wide fill
``lef/cutworm_tx.lef``                1,184,023       abstract of the final layout
``verilog/cutworm_tx.v``              10,366,477      netlist without supply pins
``verilog/cutworm_tx.supplies.v``     25,878,016      netlist with supply pins
``lib/cutworm_tx_<corner>.lib``       53,890 to       timing model of the ports,
                                      53,918          mode ``func``, one per corner
``spef/cutworm_tx.<corner>.spef``     79,739,013 to   sign-off's extraction, one per
                                      79,739,016      corner
``sdc/func.sdc``, ``scan_shift.sdc``  6,380, 2,520    the constraints of each mode
====================================  ==============  ===============================

In the same clone, ``make clock-report-doc RUN=signoff_14`` and ``make
pad-list-doc RUN=signoff_14`` wrote the pages ``doc/clock_report.rst`` and
``doc/pad_list.rst``. The clock report passed in all six parts (three
corners in each of the two modes), and the page is written only from a
passing report. The pad list was written again after the clone's copy of
the clock report page had been set back, so that neither page names
uncommitted changes; the pad list is the same as release 1.4's but for its
header.

Not checked here: the timing models were not read back into a top-level
timing run, and the LEF abstract was not placed in a chip-level layout.
