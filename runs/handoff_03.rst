handoff_03: hand-off views of run signoff_09
============================================

``make handoff THREADS=4`` in the clone of run signoff_09, at commit
``16dcc9e``, after that run, on its final layout and its extraction. The
layout was not built again (its files were given to make as up to date).
It took about 2 minutes and ended ``hand-off views: 13 of 13 passed``. Each
timing model was written in a session of its own corner, from the
constraints without their driving-cell lines.

====================================  ==============  ===============================
view                                  bytes           source
====================================  ==============  ===============================
``gds/cutworm_tx.gds``                169,174,330     seal ring and fill, as signed
``lef/cutworm_tx.lef``                1,235,485       abstract of the final layout
``verilog/cutworm_tx.v``              10,465,267      netlist without supply pins
``verilog/cutworm_tx.supplies.v``     25,746,074      netlist with supply pins
``lib/cutworm_tx_<corner>.lib``       53,891 to       timing model of the ports,
                                      53,914          mode ``func``, one per corner
``spef/cutworm_tx.<corner>.spef``     80,928,222 to   sign-off's extraction, one per
                                      80,928,225      corner
``sdc/func.sdc``, ``scan_shift.sdc``  5,444, 1,918    the constraints of each mode
``pad_list.rst``                      11,495          the pad list
====================================  ==============  ===============================

``make clock-report-doc RUN=signoff_09`` and ``make pad-list-doc
RUN=signoff_09`` on the same layout wrote the pages ``doc/clock_report.rst``
and ``doc/pad_list.rst``. core_clk's skew is 0.560, 0.442 and 0.403 ns at
slow, typical and fast, as in the own check of run signoff_09. Correction:
the clock report did not pass in all six parts. In mode scan_shift at slow,
scan_clk (8,466 pins) read 2.431 to 3.114 ns, a skew of 0.683 ns against
0.6 ns, and that part failed; the page was written past the failure, and
the own check then ran in mode func only.
