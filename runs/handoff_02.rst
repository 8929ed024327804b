handoff_02: hand-off views of run signoff_07
============================================

``make handoff THREADS=4`` in the clone of run signoff_07, at commit
``7ea2082``, after that run, on its final layout and its extraction. The
layout was not built again (its files were given to make as up to date).
It took 2 min 5 s and ended ``hand-off views: 13 of 13 passed``. Each
timing model was written in a session of its own corner.

====================================  ==============  ===============================
view                                  bytes           source
====================================  ==============  ===============================
``gds/cutworm_tx.gds``                168,030,594     seal ring and fill, as signed
``lef/cutworm_tx.lef``                1,230,446       abstract of the final layout
``verilog/cutworm_tx.v``              10,379,899      netlist without supply pins
``verilog/cutworm_tx.supplies.v``     25,802,945      netlist with supply pins
``lib/cutworm_tx_<corner>.lib``       53,870 to       timing model of the ports,
                                      53,890          mode ``func``, one per corner
``spef/cutworm_tx.<corner>.spef``     79,929,796 to   sign-off's extraction, one per
                                      79,929,799      corner
``sdc/func.sdc``, ``scan_shift.sdc``  5,348, 1,918    the constraints of each mode
``pad_list.rst``                      11,495          the pad list
====================================  ==============  ===============================

``make clock-report-doc RUN=signoff_07`` and ``make pad-list-doc
RUN=signoff_07`` on the same layout wrote the pages ``doc/clock_report.rst``
and ``doc/pad_list.rst``. The clock report passed its limits in all six
parts (three corners in each of the two modes); core_clk's skew is 0.567,
0.480 and 0.425 ns at slow, typical and fast, as in the own check of run
signoff_07.

Not checked here: the timing models were not read back into a top-level
timing run, and the LEF abstract was not placed in a chip-level layout.
