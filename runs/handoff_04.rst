handoff_04: hand-off views of the release 1.3 ECO layout
========================================================

``make handoff`` in the working tree at commit ``3924837``, on the ECO
layout of run change_02 (netlist MD5 ``78ade2658074``) with its GDS after
seal ring and fill, and on sign-off's extraction of that layout from the
run that change_02 records::

  make handoff HANDOFF_DIR=build/eco/handoff HANDOFF_GDS=build/eco/layout/final.gds \
    FINAL_DEF=build/eco/layout/final.def PARASITICS=build/so_eco01/parasitics/CORNER.spef \
    -o build/eco/layout/final.def -o build/eco/layout/final.gds THREADS=4

``make eco-handoff`` runs the same on the extraction of the ECO's whole
sign-off. That extraction, of run signoff_10, equals this one apart from
its date line (the slow and fast SPEF were compared), so these views are
those of the signed layout. It took 3 min 39 s and ended ``hand-off views: 13 of 13
passed``. Each timing model was written in a session of its own corner,
from the constraints without their driving-cell lines.

====================================  ==============  ===============================
view                                  bytes           source
====================================  ==============  ===============================
``gds/cutworm_tx.gds``                169,192,640     seal ring and fill
``lef/cutworm_tx.lef``                1,236,180       abstract of the final layout
``verilog/cutworm_tx.v``              10,466,167      netlist without supply pins
``verilog/cutworm_tx.supplies.v``     25,748,613      netlist with supply pins
``lib/cutworm_tx_<corner>.lib``       53,891 to       timing model of the ports,
                                      53,914          mode ``func``, one per corner
``spef/cutworm_tx.<corner>.spef``     80,941,563 to   sign-off's extraction, one per
                                      80,941,566      corner
``sdc/func.sdc``, ``scan_shift.sdc``  5,444, 1,918    the constraints of each mode
``pad_list.rst``                      11,495          the pad list
====================================  ==============  ===============================

Against run handoff_03 (release 1.2) the timing models are the same size,
and the netlists and SPEF are larger by the 17 new cells and their nets.
``make clock-report-doc RUN=change_02`` and ``make pad-list-doc
RUN=change_02`` on the same layout and extraction wrote the pages
``doc/clock_report.rst`` and ``doc/pad_list.rst``. Correction: the clock
report did not pass its limits in all six parts, since scan_clk's skew in
mode scan_shift at slow was 0.683 ns against 0.6 ns, as in run handoff_03,
and the page was written past that failure. core_clk's skew is 0.560, 0.442 and 0.403 ns
at slow, typical and fast, as in release 1.2, and mac_clk's 0.140 ns at
slow against 0.142.
