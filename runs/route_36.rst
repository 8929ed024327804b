route_36: release 1.4 laid out from its RTL
===========================================

Input: the RTL of release 1.4 (release 1.3's FIFO threshold and the three
repairs of run repairs_01), and the constraints and layout scripts of
commit ``1b547e3``, built by ``make layout THREADS=8`` in the clean clone
of run signoff_12. The netlist's MD5 sum begins ``8ba375145eaa``.

Changes against route_35
------------------------

* Constraints. ``core_clk`` may have a duty cycle of 45 to 55%, so every
  path between its two edges, the AFE data into the forwarded clocks
  among them, takes 0.5 ns of inter-clock uncertainty on top of the 0.3
  and 0.05 ns, in both modes (the scan clock's falling edge is held to the
  same 0.5 ns). ``spi_cs_n`` and ``spi_mosi`` arrive 0 to 22 ns after the
  falling edge of ``spi_sclk``, as a mode 0 master drives them.
* Clock repair. The scan branches of the MAC and SPI trees stop at the
  delay buffer count nearest their target and aim 0.1 ns early, and the
  routed stage trims them on extracted wires to the core registers' mean.
  The forwarded clocks take delay buffers until their data lead them by up
  to 0.42 ns on the repair's estimate (about 0.25 ns before). The SPI
  registers' clock is delayed to 2.9 ns for the inputs that now arrive 3 ns
  before the capturing edge.
* AFE data stage. A two-input NOR replaces the four-input one, whose slow
  rise made the falling data 0.14 ns later than the rising ones at slow.
* Routed stage. The clock schedule's buffers are routed and extracted
  before the repairs. Before, the hold repair saw the SRAM clock pins
  behind them without wires, and an SRAM input repaired to 0.05 ns missed
  hold by 0.028 ns at sign-off.
* Power grid. Each core supply feed wider than 30 um is split into
  pieces 6 um apart (7 of 8), as the release 1.3 ECO did on its database.

Runs that decided
-----------------

Six layouts from release 1.3's RTL were timed with sign-off's slack group
(``signoff run --only slack,electrical``) while the changes above were
made. The worst AFE output setup at slow is given against the worst match
of a forwarded clock to its data (own check ``forwarded_clocks``).

=========  ===========================================  =========  =========  ======
layout     change                                       AFE setup  other      hold
=========  ===========================================  =========  =========  ======
layout_01  new constraints on release 1.3's scripts     -0.411     -1.948     +0.090
layout_02  scan branch aim and trim, SPI clock 2.5 ns   -0.416     +0.000     -0.028
layout_03  NOR2 stage, schedule routed, clock trim on   -0.023     +0.000     +0.058
           extracted wires (match 0.744 ns, dropped)
layout_04  layout_03 without that trim                  -0.354     +0.000     +0.059
layout_05  forwarded clocks to a 0.42 ns lead           -0.246     -0.014     +0.071
layout_06  SPI registers at 2.9 ns                      -0.239     +0.000     +0.033
=========  ===========================================  =========  =========  ======

"other" is the worst setup of every other path group (0.000 where it
passed). In layout_01 the SPI inputs from the falling edge and the
recovery of ``spi_cs_n`` missed by 1.3 and 1.9 ns.

Results
-------

Sign-off's slack and electrical groups on this layout (the same extraction
as run signoff_12):

=========================  ========  ===========================
figure                     route_35  route_36
=========================  ========  ===========================
duty cycle allowed         50%       45/55%
AFE setup, slow            +0.079    -0.229 (24 of 33 miss)
AFE setup, typical         n/a       -0.222
AFE setup, fast            n/a       -0.210
other setup, slow          n/a       +0.128 (``spi_mosi``)
hold, fast                 +0.041    +0.043
electrical                 19 of 19  19 of 19
=========================  ========  ===========================

The AFE setup window at 45/55% is 4.5 ns less the AFE's 4.0 ns and the
0.3 ns uncertainty, 0.2 ns. The 5% variation on each port's unshared
output path (about 7.5 ns with a 4 ns output pad) takes 0.77 to 0.81 ns,
so the latest data edge must lead its clock pad by about 0.45 ns at slow,
while the forwarded clocks' match lets the earliest lead by 0.5 ns at
most. The 12 bits and two edges spread by 0.15 to 0.2 ns, so no delay of
the forwarded clock meets both. The slow figure leaves 0.27 ns of the
0.5 ns of duty-cycle error, so the layout meets the AFE setup with a clock
within 47.5/52.5% (0.25 ns), with 0.02 ns to spare. The miss stands in ``signoff/pending``.
