Cutworm-TX integration notes
============================

Cutworm-TX is the chip ``cutworm_tx``, a pad ring of 79 pads around one
flat core in IHP SG13G2, packaged in a 100-lead QFP. The MAC writes symbol
data into it on the west side, software programs it over SPI on the south
side, and it drives two AFE ports of 12 bits, each with its own forwarded
clock, on the east side. The board must give it the supplies, clocks,
resets and timing below. The pins' behaviour and the register map are in
the interface specification, and each figure here comes from the run named
with it.

These notes are of release 1.6, release 1.5's design with the supply
feeds' TopVia2 cuts kept off the VDD pads' own pins (run route_38). The
layout is not signed off. Its whole sign-off run, signoff_15, ended
``SIGNOFF OPEN``, with two open items: a fault of one of the sign-off checks
and the AFE setup at the duty cycle that the clocks section gives (see
"Known misses" below). Each figure below names the run that measured it.

Package and leads
-----------------

The die is a 3:2 rectangle, long on the west and east, and sits in a
14 x 20 mm QFP of 100 leads, 30 on each long side and 20 on each short side.
The die's west and east edges face the package's long sides.

Leads are numbered counter-clockwise seen from the top. Lead 1 is the
northernmost lead of the west side, at the pin-1 corner, so leads 1 to 30
run north to south on the west side, 31 to 50 west to east on the south
side, 51 to 80 south to north on the east side and 81 to 100 east to west on
the north side. The pad list gives every lead with its pad, cell, signal or
supply, direction and drive, and it is generated from the final layout.
Each pad goes to the lead nearest its place along the side, in the pads'
order, so no two bond wires cross. The other 21 leads are not bonded and can
be left open on the board.

=====  =======  ===========  ==================================================
side   signals  supply pads  use
=====  =======  ===========  ==================================================
west   20       2            MAC clock, data, valid, symbol start, buffer free
east   26       4            AFE ports A (north) and B, each clock among its data
south  9        4            core clock, reset, SPI, interrupt, transmit enables
north  10       4            scan chains and test controls
=====  =======  ===========  ==================================================

Supplies
--------

=========  =======  ====  =========================================
supply     nominal  pads  placement
=========  =======  ====  =========================================
VDD, VSS   1.2 V    4, 4  core, two pairs on north and two on south
IOVDD,     3.3 V    3, 3  pad ring, one pair on west and two on east
IOVSS
=========  =======  ====  =========================================

The core draws 51.11 mW at 1.2 V with the activity of the testbench's
sustained workload (sign-off power, run signoff_15), which is 10.6 mA
through each core supply pad (own check ``pad_currents``, run signoff_15).
The metal that feeds each pad, in pieces of at most 30 um, is rated for at
least 320 mA. The static IR drop in the core is at most 0.098% (1.17 mV)
of the 3% allowed (run signoff_15).

The pad ring's IOVDD current was not measured. It is set by the 26 east
outputs, which each charge a 10 pF load to 3.3 V. A forwarded clock
switches at 100 MHz and takes C V f = 3.3 mA, and a data pin that changes
every cycle takes half of that, so the east outputs take at most about
46 mA on average. This is an estimate from the loads, without the pads'
own current.

No power-up order between the supplies was analysed. ``rst_n`` must be
held low until both supplies are up and ``core_clk`` and ``mac_clk`` run.

Clocks
------

=============  ============  ==============================================
clock pin      frequency     requirements
=============  ============  ==============================================
``core_clk``   100 MHz       duty cycle 45 to 55% and 0.5 ns transition at
                             the pin
``mac_clk``    100 MHz       from the MAC with its data, asynchronous to
                             ``core_clk``, 0.5 ns transition
``spi_sclk``   up to 20 MHz  SPI mode 0, asynchronous, 0.5 ns transition
=============  ============  ==============================================

The constraints give each clock 0.3 ns of setup and 0.05 ns of hold
uncertainty, which must cover the board's jitter. In mode ``scan_shift``
the tester's scan clock enters on ``core_clk`` at 25 MHz.

The duty cycle of ``core_clk`` matters more than usual. The AFE data change
on its falling edge while the forwarded AFE clocks rise on its rising edge,
so a shorter low phase moves the AFE's sampling edge toward the data that it
samples. An ordinary crystal oscillator gives 45 to 55%, so the falling edge
may lie up to 0.5 ns from mid-period, and the constraints of both modes add
that 0.5 ns to every path between the two edges of ``core_clk``. At that
tolerance the AFE data miss the board's 4.0 ns setup by up to 0.230 ns at
slow (sign-off slack, run signoff_15), and every other path meets it. A clock
whose falling edge stays within 0.25 ns of mid-period (47.5 to 52.5%) meets
the AFE setup too.

Insertion delay and skew of every tree, per SRAM clock pin and per flop
group, are in the clock report.

Reset
-----

``rst_n`` is an asynchronous active-low reset. It must stay low for at least
50 ns with ``core_clk`` and ``mac_clk`` running, and it is released through
a synchronizer in each of the core and MAC domains. After the release the
transmitter is stopped (``CTRL.RUN`` = 0), ``G`` is 32 and ``beta`` is 0,
and ``mac_buf_free`` is low. The forwarded clocks start within a few
cycles of the release, as the interface specification's section "Resets"
gives.

Software can reset the datapath (``CTRL.DP_RESET``) or the MAC interface
alone (``CTRL.MAC_RESET``) over SPI. Both are self-timed and end within
16 core cycles and 8 ``mac_clk`` cycles, and their bit reads 1 until they
have ended. A soft reset waits while ``mac_clk`` is stopped. What each reset
covers, and what it leaves running, is in the interface specification,
section "Resets".

Programming over SPI
--------------------

SPI runs in mode 0, most significant bit first, with one transfer per
``spi_cs_n`` low. A write is command 0x02, a 16-bit address and 32 bits of
data. A read is command 0x03, a 16-bit address, 8 dummy bits and then 32
bits on ``spi_miso``. While ``spi_cs_n`` stays low, further items go to the
next addresses, so a whole memory can be loaded in one transfer. Addresses
and memory numbers are in the interface specification, sections "SPI" and
"Registers", and the formats of the memories' words in the specification.

After ``rst_n``, software brings the transmitter up in this order:

1. Read ID (register 0x00), which returns 0x43545831.
2. Load the twiddle memory (memory 11) with ``W^1`` to ``W^512``, as the
   specification's section "Twiddle factors" gives them. The chip holds no
   twiddles of its own after reset.
3. Load the codebook (memory 2) and the carrier table (memory 1, addressed
   by carrier number).
4. Write GUARD, with ``G`` and the window code, and IRQ_EN.
5. Read STATUS. A set REFUSED bit means that a write was refused.
6. Write CTRL with PORT_A_EN, PORT_B_EN and RUN set. ``mac_buf_free`` then
   rises, and the MAC can send symbols.

The table, codebook, twiddles and GUARD accept writes only while the
transmitter is idle. To change them, the MAC first stops at a symbol
boundary, and software then clears RUN, waits until STATUS.IDLE reads 1,
writes, and sets RUN again. A symbol that the MAC left unfinished keeps
IDLE at 0, so software abandons it with MAC_RESET, after which IDLE reads 1.

At the pins, ``spi_cs_n`` and ``spi_mosi`` may change from 0 to 22 ns after
a falling edge of ``spi_sclk``, as a mode 0 master drives them, and the
board and master take the last 22 ns of the cycle before the rising edge
that samples ``spi_miso``. ``spi_sclk`` must be low at both edges of
``spi_cs_n``.

MAC interface
-------------

The MAC drives ``mac_data``, ``mac_valid`` and ``mac_sym_start`` on its
``mac_clk``, and the chip samples them on the rising edge. At the pins they
must change no sooner than 1.0 ns and settle no later than 4.5 ns after the
rising edge of ``mac_clk``. They are captured by registers next to the west
pads.

``mac_buf_free`` is a level from a register on ``mac_clk``, bounded to
10 ns from its register to the pin, and it is not timed against any clock
at the board. From release 1.3 the MAC may send up to 6 more words after
it falls (release 1.2 allowed 4). At full loading and G = 32 the MAC must
also send again within 6 ``mac_clk`` cycles after the flag rises. The
testbench's MAC waits 2 to 6 cycles there and its queued strobes keep at
least 11 cycles before their grid points; with 7 cycles they come 90
cycles late and the burst breaks (record w1_01). Strobes must be at least
two ``mac_clk`` cycles apart. ``irq``, ``tx_en_a`` and
``tx_en_b`` are levels of the same kind, and the board should synchronize
them before use.

AFE ports
---------

Each port sends one 12-bit sample per ``core_clk`` cycle on its data pins
and its clock pin. The data change on the falling edge of ``core_clk``. The
forwarded clock is a copy of ``core_clk``, made by flip-flops on both of its
edges and a gate next to the east pads, so that it passes a clock-to-output
delay as its data do. The AFE samples each port's data on the rising edge
of that port's clock, half a cycle after they change. Up to release 1.1 the
data changed on the rising edge and the clock was an inverted copy; the
board saw the same relation, and only the position against ``core_clk``
moved by half a cycle. The data are 0 while no symbol runs or while the port is
disabled, and ``tx_en_a`` or ``tx_en_b`` is high while its port sends a
burst.

The constraints give the AFE 4.0 ns of setup and 1.0 ns of hold at its pins
with 10 pF on every output, so each data pin may change from 3.95 ns ahead
of its clock pin to 0.7 ns behind it with a 50% ``core_clk``. With the
45/55% that the constraints allow, the lag side shrinks by 0.5 ns, to
0.2 ns behind the clock pin, and all 24 data paths miss setup at each
corner, by up to
0.230 ns at slow (sign-off slack, run signoff_15). The forwarded clocks are
delayed in the layout so that the data lead them, as far as the match
below allows. Each data pin switches within 0.342 ns of its clock pin
at slow and 0.208 ns at fast (own check ``forwarded_clocks``, run signoff_15),
against 0.5 ns. The output pads' Liberty limit of
load (about 2.6 pF for the 30 mA pad at slow) lies below the 10 pF, so their
timing at 10 pF comes from the pads' delay tables, which reach 30 pF.

Scan access and test pins
-------------------------

On the board, ``scan_mode``, ``scan_en`` and ``scan_in[3:0]`` are tied low,
and ``scan_out[3:0]`` are left open. With ``scan_mode`` low the scan muxes
pass the functional clocks and resets, and with ``scan_en`` low every scan
flip-flop takes its data input. The chain outputs then show the state of the
chains' last flip-flops.

The tester sets ``scan_mode`` high, which puts the MAC and SPI domains on
``core_clk`` and takes every reset straight from ``rst_n``, holds ``rst_n``
high and clocks ``core_clk`` at 25 MHz. ``scan_en`` high shifts the four
chains from ``scan_in`` to ``scan_out``, and low captures. The chains are
2,113, 2,113, 2,113 and 2,114 bits long (own check ``scan_shift_sim``, run
signoff_15). Each chain begins with its falling-edge flip-flops, the AFE data
registers and clock flip-flops beside the east pads, and passes once to
rising-edge ones, which take each bit half a cycle after it was shifted
out. The constraints give the tester 10 ns, a quarter of the scan
period, at every scan and functional pin.

Known misses
------------

==================================  ======================  ==========================================
target                              required                measured (run signoff_15)
==================================  ======================  ==========================================
AFE setup with a 45/55% duty cycle  0 ns or better          -0.230 ns slow, -0.224 typical, -0.210 fast
size                                about 31,000 cells      61,452 cells
==================================  ======================  ==========================================

The AFE setup window at a 45/55% duty cycle is the low phase of 4.5 ns less
the AFE's 4.0 ns setup and the 0.3 ns uncertainty, 0.2 ns, and the 5%
variation on each port's output path, which runs through a 4 ns output pad,
takes more than that unless the data lead their clock by more than the
0.5 ns that the forwarded clocks may differ from their data. Closing it
needs another output structure, for example a faster output pad or an AFE
with less setup time. Every clock's skew, SRAM pins included, is within
0.6 ns in both modes at every corner; the clock report gives each group.
The size is that of the whole function at the planned radix, and the die
was fixed from it.

Sign-off's routing check also counts the bond pads of the 65 signal ports,
on TopMetal2, as signal wires above Metal5. This is a fault of that check
for a chip with a pad ring, and the own check ``signal_layers`` finds no
signal wire above Metal5. The whole sign-off ran the kit's main and
density rules, and counts no marker inside the kit's pad, filler and
corner cells. The own check ``pad_rules`` ran the kit's main and extra
rules on the pad ring with the pads' own layout and found no marker that
the kit's cells do not give alone (run signoff_15). ``make drc-extra`` ran
the kit's whole deck, extra rules included, to its end on the same
layout's GDS: no marker outside the kit's own pad cells (run
drc_extra_06).

Hand-off views
--------------

``make handoff`` builds the views from the final layout: the GDS with seal
ring and fill, a LEF abstract of the chip, a Liberty timing model of its
ports at each corner in mode ``func``, the netlist with and without supply
pins, SPEF at each corner and the constraints of both modes. The SPEF comes
from sign-off's extraction where that exists, and otherwise from OpenROAD's
extraction with the kit's one rule file, which then serves all three
corners. ``make clock-report`` and ``make pad-list`` write the clock report
and the pad list.
