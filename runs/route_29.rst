route_29: inverter pairs for the ports, SRAM inputs repaired with margin
========================================================================

Input: the layout of run route_22 (that of run signoff_06) and the ECO
stage of commit ``7ea2082``.

Change
------

Against run route_28:

* Each AFE port's delay is made of ``sg13g2_inv_2`` pairs ahead of its
  root branch's last buffer. In a pair either edge meets one rising and
  one falling output, so the data's rising edge and the forwarded clock's
  falling edge are delayed alike. Port a took two pairs, port b three.
* The hold repair gives the SRAMs' clock pins 0.09 ns of hold uncertainty
  in place of 0.05, and takes it off before the constraints are written.

Results
-------

Sign-off's slack group (``signoff run --only slack``) and the own checks
on its extraction:

=======================  ==========  ========  ==========
figure                   signoff_06  route_28  route_29
=======================  ==========  ========  ==========
core_clk skew, slow      0.818 ns    0.578     0.567
core_clk skew, typical   0.660 ns    0.482     0.480
core_clk skew, fast      0.533 ns    0.456     0.425
setup (sign-off)         +0.092 ns   +0.041    +0.102
hold (sign-off)          +0.055 ns   +0.010    +0.046
hold buffers             2.56%       2.90%     3.05%
forwarded clocks, fast   0.626 ns    0.604     0.622
=======================  ==========  ========  ==========

Setup is at port b's ``afe_b_data[10]`` as before, and hold at fast from
``u_core.u_feed.table_addr[4]`` to the carrier table's ``A_ADDR[4]``. The
clock slew, utilization and signal-layer checks pass on this layout too.
The forwarded clocks stay where runs route_22 to route_25 left them (port
a 0.622 ns, port b 0.533 ns at fast; every bit passes at slow): a common
delay moves data and clock alike. This ECO stage goes into the next whole
sign-off.
