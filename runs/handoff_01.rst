handoff_01: hand-off views of run signoff_06
============================================

``make handoff THREADS=4`` in the clone of run signoff_06, at commit
``93d37db``, after that run, on its final layout and its extraction. The
layout was not built again (its files were given to make as up to date).
It took 2 min 3 s and ended ``hand-off views: 13 of 13 passed``.

====================================  ==============  ===============================
view                                  bytes           source
====================================  ==============  ===============================
``gds/cutworm_tx.gds``                167,724,270     seal ring and fill, as signed
``lef/cutworm_tx.lef``                1,232,287       abstract of the final layout
``verilog/cutworm_tx.v``              10,363,044      netlist without supply pins
``verilog/cutworm_tx.supplies.v``     25,875,597      netlist with supply pins
``lib/cutworm_tx_<corner>.lib``       53,871 to       timing model of the ports,
                                      53,888          mode ``func``, one per corner
``spef/cutworm_tx.<corner>.spef``     79,526,302 to   sign-off's extraction, one per
                                      79,526,305      corner
``sdc/func.sdc``, ``scan_shift.sdc``  5,348, 1,918    the constraints of each mode
``pad_list.rst``                      11,495          the pad list
====================================  ==============  ===============================

``make clock-report`` and ``make pad-list`` on the same layout wrote the
pages ``doc/clock_report.rst`` and ``doc/pad_list.rst``. The clock report
failed its skew limit at slow and typical in both modes, as the own check
of run signoff_06 did (0.818 and 0.660 ns), and its page shows that.

Not checked here: the timing models were not read back into a top-level
timing run, and the LEF abstract was not placed in a chip-level layout.
