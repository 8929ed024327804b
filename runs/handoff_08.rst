handoff_08: hand-off views of the release 1.6 layout of run signoff_15
======================================================================

``make handoff THREADS=4`` on the build of run signoff_15 (release 1.6,
commit ``6430fe9``, layout route_38), with the GDS that the run checked
(SHA-256 ``463d8d00…``, seal ring and fill) and its sign-off extraction,
from 15:21 to 15:23 on 2026-12-29. The clone of that run had been removed;
a new clone of the same commit was linked to the same build folder, with
its files dated before the build so that no stage ran again (``make -n
handoff`` listed only the hand-off's own commands). It ended ``hand-off
views: 13 of 13 passed``. Each timing model was written in a session of
its own corner, which reads that corner's libraries alone, from the
constraints without their driving-cell lines.

====================================  ==============  ===============================
view                                  bytes           source
====================================  ==============  ===============================
``gds/cutworm_tx.gds``                201,547,526     seal ring and the wide fill
``lef/cutworm_tx.lef``                1,184,023       abstract of the final layout
``verilog/cutworm_tx.v``              10,366,477      netlist without supply pins
``verilog/cutworm_tx.supplies.v``     25,878,016      netlist with supply pins
``lib/cutworm_tx_<corner>.lib``       53,890 to       timing model of the ports,
                                      53,918          mode ``func``, one per corner
``spef/cutworm_tx.<corner>.spef``     79,739,014 to   sign-off's extraction, one per
                                      79,739,017      corner
``sdc/func.sdc``, ``scan_shift.sdc``  6,380, 2,520    the constraints of each mode
====================================  ==============  ===============================

These replace the views of record handoff_07, whose GDS is release 1.5's
with the TopVia2 faults at the VDD pads (review finding P1).

In the same clone, ``make clock-report-doc RUN=signoff_15`` and ``make
pad-list-doc RUN=signoff_15`` wrote the pages ``doc/clock_report.rst`` and
``doc/pad_list.rst``. The clock report passed in all six parts (three
corners in each of the two modes). The pad list was written after the
clone's copy of the clock report page had been set back, so that neither
page names uncommitted changes. Both pages differ from those of run
signoff_14 only in the line that names the run and commit.

Not checked here: the timing models were not read back into a top-level
timing run, and the LEF abstract was not placed in a chip-level layout.
