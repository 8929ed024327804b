change_02: the release 1.3 ECO stage as kept
============================================

Input: as in run change_01, with the three fixes recorded there, at commit
``45a2336`` (layout script) and ``78725fc`` (the patch with its bench part,
which leaves the netlists as they were). The ECO netlist's MD5 sum begins
``78ade2658074``. A second run of the stage in a flow variant of its own
wrote the same netlist and the same DEF, apart from its date.

What the stage did
------------------

* 16 cells of the patched cone, ``eco13_cell_0`` to ``eco13_cell_15``,
  and one fanout buffer for ``write_pointer[1]``, which now drives 8
  loads and the buffer 2 (a new load and one base load);
* 12 cells of the old compare swept (``_059929_`` to ``_059938_``,
  ``_091317_`` and ``_091318_``), since they no longer reach a load;
* 7 fill cells and 14 decoupling cells removed under the new cells, which
  sit 1.6 to 14 um from their targets; every other cell was locked;
* 36 nets routed again. Detailed routing ended with 0 violations after two
  passes, and one antenna violation that global routing reported was
  repaired there; ``check_antennas`` then found none;
* the stage's own extraction gave ``mac_buf_free``'s D input 4.761 ns of
  setup and 0.470 ns of hold slack, and no slew, capacitance or fanout
  violation on the 36 nets, so nothing more was repaired.

The stage takes about 15 seconds. The GDS with seal ring and fill takes an
hour, as for release 1.2.

Judged before the whole sign-off
--------------------------------

Sign-off's design, frozen, slack, electrical and goals groups
(``signoff run signoff/cutworm_tx_eco.toml --only
design,frozen,slack,electrical,goals``) and the own checks that need no
GDS, on that run's extraction:

=========================  ==========  ==========
figure                     release 1.2  ECO
=========================  ==========  ==========
setup, slow                +0.079      +0.079
hold, fast                 +0.041      +0.041
electrical                 19 of 19    19 of 19
core_clk skew, slow        0.560       0.560
core_clk skew, fast        0.403       0.403
forwarded clocks, slow     0.239       0.239
forwarded clocks, fast     0.147       0.147
hold buffers               3.36%       3.36%
utilization                52.27%      52.28%
=========================  ==========  ==========

The release 1.2 column is run signoff_09. ``frozen`` reported
``cells_added`` 17, ``cells_removed`` 12, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 54, each within its goal. It
failed only its placement item, on the 12 swept cells, which then went
under ``except`` in the configuration with their reason. Fill and
decoupling cells are not compared. The scan shift through all four chains,
the reset X check, clock slew and signal layers passed as well. The goals
on the bench's figures and the die area errored in that run because it
left out the bench and the placement check.
