Design review
=============

The plan was reviewed against the requirements in separate passes that had
no part in writing it. Each worked concrete cases through it and reported
only faults that it could show, each with its failing case. A second reading of the plan added
cases R1 to R5. The plan was fixed before the RTL was written, and every fix
below is in the specification. The last column names the test or run that
covers each row; a row whose check does not exist yet says so.

Bench runs are named by their ``+test=`` argument. Unit tests live under
``tests/unit``. Runs of the layout flow are recorded in ``runs/``.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Strobes sent exactly one slot apart settle on either of two core edges,
       and a 50 ppm clock offset slips a sample every few symbols, a phase ramp
       across the carriers. Queued strobes wait longer each symbol until the
       latency passes 4,160.
     - high
     - Symbols of a burst start exactly T apart on the core's own grid. A
       strobe in the current slot queues, a late one starts a new burst.
     - bench ``mac_ppm`` (MAC clock 100 ppm fast and slow, every start checked
       against the grid, output bit-exact)
   * - O2
     - With ``beta`` up to ``G``, G = beta = 32 leaves fewer clean samples than
       one FFT window.
     - high
     - ``2 beta <= G``; a GUARD write that breaks it is refused.
     - bench ``spi`` (GUARD writes); model check of the window sums
   * - O3
     - The data pads leave a flip-flop and the clock pad an inverter, so at slow
       with OCV the data lag their clock by 0.86 ns, past the 0.70 ns allowed.
     - medium
     - Each forwarded clock is made by flip-flops on both edges of
       ``core_clk``.
     - ``tx_out`` unit test (waveform); own check ``forwarded_clocks`` and
       sign-off output timing on the routed layout (run signoff_09: output
       timing passes with +0.079 ns at slow, and with the data on the
       falling edge the 0.5 ns match holds, 0.239 ns at slow and
       0.147 ns at fast; run signoff_07 missed it by up to 0.122 ns at
       fast)
   * - O4
     - An SPI table write between the feed's two reads of a row gives the two
       appearances of a carrier different matrices.
     - medium
     - Table, codebook, twiddles, G and beta accept writes only while idle.
     - bench ``loading`` (writes during a burst refused, status set, output
       unchanged) and ``spi`` (access while running)
   * - O5
     - The twiddle SRAM holds 512 values but the octant needs 513.
     - medium
     - The SRAM holds W^1 to W^512 and W^0 is made in logic.
     - model check of the IFFT against double precision; IFFT unit test for
       every radix; every bench run with random spectra

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - At G = 1,024 and beta = 0 the feed idles for 1,024 cycles a slot. In a
       delay-feedback stage the second half of a symbol leaves only as the next
       one enters, so a lone symbol never comes out.
     - high
     - Each IFFT stage drains on its own: its delay line runs in every cycle,
       while the butterfly phase advances only on valid input.
     - bench ``latency`` (lone symbols at G = 32 and 1,024) and ``window``
       (G = 32, beta = 16); IFFT unit test (lone symbols, gaps)
   * - L2
     - A table write during a burst changes a loading code after the unpacker
       passed the carrier but before the feed reads it.
     - high
     - As O4.
     - as O4
   * - L3
     - A MAC interface reset alone clears the write pointer and strobe toggle
       but not the core side, so the core sees a false strobe and phantom FIFO
       entries. A datapath reset alone leaves ``mac_buf_free`` high while the
       FIFO's reader is in reset.
     - high
     - A crossing is reset as one unit, a toggle receiver loads its reference on
       leaving reset, and ``mac_buf_free`` is low while either side is in
       reset.
     - bench ``reset_traffic`` and ``reset_sweep``; MAC interface unit test
   * - L4
     - A reset synchronized on ``spi_sclk`` cannot end while the master holds
       the clock still, so the first bits after reset are lost.
     - high
     - The SPI shift register is reset asynchronously by ``rst_n`` and while
       ``spi_cs_n`` is high; the registers live on ``core_clk``.
     - bench ``spi`` and ``reset_traffic`` (an SPI write as the first access
       after every reset)
   * - L5
     - A dropped early strobe still sends its end marker, so the unpacker swaps
       buffers and the feed does not.
     - high
     - A dropped strobe makes the feed and the unpacker pass over that
       symbol's buffer together, and the unpacker writes only a buffer that the
       feed has released.
     - bench ``drop`` (three strobes in one slot, then normal symbols
       bit-exact)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The 10 pF AFE load is above every output pad's Liberty limit at slow.
     - medium
     - All outputs use the 30 mA pad, and their outside pins are held to the
       pad tables' range.
     - sign-off ``electrical`` passes on the routed layout (run signoff_09)
   * - B2
     - MISO launched on the falling edge leaves 2.7 ns on chip against a
       4.4 ns path.
     - high
     - MISO is launched on the rising edge one bit ahead, a full-cycle path.
     - bench ``spi`` (reads at 20 MHz); sign-off output timing of
       ``spi_miso`` passes at both corners (run signoff_09)
   * - B3
     - With OCV on the 4 ns pad delays, data may lag the clock pad by only
       0.26 ns, and the inverted clock comes from the input pad's slower edge.
     - medium
     - The pad slew and duty cycle of ``core_clk`` are stated and used in the
       constraints, and matching is measured for both data edges at both
       corners.
     - own check ``forwarded_clocks`` per port, data edge and corner; every
       bit passes at both corners (run signoff_09, worst 0.239 ns at slow
       and 0.147 ns at fast), after the data moved to the falling edge
       (the specification's section on forwarded clocks)
   * - B4
     - SRAM input hold at slow needs one or two delay cells on each of about
       1,000 to 1,500 SRAM input pins.
     - medium
     - Registers that drive SRAM inputs sit at the pins, unused pins are tied,
       and SRAM clock pins are scheduled about 0.3 ns early; on extracted
       wires the ECO stage keeps every pin within 0.47 ns of the latest
       register, and SRAM inputs with slow edges after the hold repair take
       a buffer of their own.
     - own checks ``hold_buffers`` (3.36% of cell area) and
       ``clock_report`` (run signoff_09: core_clk skew 0.560 ns at slow,
       SRAM pins included; in run signoff_06 a late IFFT branch left the
       SRAM pins more than 0.6 ns ahead and the check failed)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A burst that starts one cycle after the grid point lands on the odd
       cycle, and in the one-port delay lines and the guard buffer its writes
       then fall on the cycles that the previous symbol's drain reads.
     - high
     - The feed starts a symbol only on the even cycle of a free-running
       phase. Slots are even, so every burst keeps the phase.
     - IFFT unit test (gaps of many even lengths); ``tx_out`` unit test (new
       bursts inside the previous tail); bench ``mac_ppm``
   * - R2
     - Raising ``spi_cs_n`` right after the last bit clears the shift register
       before the core has taken the word.
     - high
     - A completed item is captured, with a toggle, into ``spi_sclk``
       flip-flops that only ``rst_n`` resets; ``spi_cs_n`` clears only the bit
       counter and shift state.
     - SPI unit test (chip select raised after the last bit at many clock
       phases); bench ``spi``
   * - R3
     - A MAC interface reset alone, while the feed reads symbol n, loses that
       symbol's end marker, and the unpacker and feed then stay on different
       buffers.
     - high
     - A MAC interface reset also abandons the unpacker's symbol and clears the
       queued strobe; both restart from the same buffer once the feed has
       finished its symbol.
     - bench ``reset_traffic`` (MAC_RESET in mid-traffic, then symbols
       bit-exact)
   * - R4
     - A one-word symbol whose word reaches the FIFO about when the strobe does
       is not yet in the buffer when the feed reads row 0.
     - medium
     - The feed starts later by the unpacker's depth from FIFO to SRAM plus the
       synchronizer uncertainty, inside the latency margin.
     - bench ``loading`` (case ``light``, a one-word symbol); front unit test
       (one-word symbols at several strobe offsets)
   * - R5
     - In a scan capture one ``core_clk`` pulse clocks the core, MAC and SPI
       trees together, and a capture path between them is not timed for hold
       in either mode.
     - medium
     - ``scan_en`` is left free in the ``scan_shift`` constraints, so that
       capture paths between the trees are timed on ``scan_clk``.
     - sign-off ``slack`` in ``scan_shift`` at both corners, with
       ``scan_en`` free, passes on the routed layout (run signoff_07)

Weaknesses found during the work
--------------------------------

These were found by the bench, the unit tests or the model's checks after
the plan was fixed. None breaks a requirement as measured; each is listed so
that it is not lost.

.. list-table::
   :header-rows: 1
   :widths: 4 40 6 50

   * - #
     - finding
     - severity
     - status
   * - W1
     - At full loading the unpacker takes three MAC words in four cycles, so a
       symbol of 3,071 words needs about 4,090 cycles against the shortest
       slot of 4,112 (G = 32, beta = 16). Queued strobes then arrive 12 to 38
       cycles before their grid points.
     - medium
     - open; bench ``workload`` and ``latency`` pass at 0 and +-100 ppm. In
       release 1.3, with the MAC sending six transfers after the fall and
       again 2 to 6 cycles after the rise, strobes come 11 to 35 cycles
       ahead at G = 32 and 892 to 1,792 at G = 1,024, against 12 to 38 and
       892 to 1,798 in release 1.2 (run w1_01); see E2
   * - W2
     - The odd-stage halving ``(v + 1) >>> 1`` adds a quarter LSB on average
       in each of six stages, which shows as about 2.8 LSB at the ports near
       the first output sample.
     - low
     - accepted; the model's double-precision check removes the bias before
       comparing and states its size
   * - W3
     - Strobes less than two ``mac_clk`` cycles apart can cancel in the toggle
       synchronizer.
     - low
     - the interface requires two cycles between strobes
   * - W4
     - The design synthesizes to about 61,000 cells at every accepted radix,
       twice the planned 31,000; the general rotations and the flip-flop
       delay lines dominate.
     - medium
     - open; recorded with the counts per radix in the runs
   * - W5
     - A MAC interface reset that asserts on the edge at which the unpacker
       takes the end marker of a dropped symbol (dropped in a full slot, or
       whose strobe came while RUN was 0) cleared the feed's symbol index,
       so the unpacker no longer saw the symbol as dropped and, with its
       marker in, walked it again from an empty bit count. It raised SHORT
       after the reset, could write rows of the passed-over buffer and
       delayed the restart.
     - medium
     - closed in release 1.5. The feed keeps its symbol index through a MAC
       interface reset and clears it when the restart ends, so a passed-over
       symbol stays passed over, as the interface's section "Resets" says.
       Bench ``loading`` (quick name ``drop_reset``) sweeps a MAC_RESET over
       a dropped symbol's marker in 41 tries. It fails on release 1.4 and
       passes on 1.5 (run repairs_02)

Release 1.3 change
------------------

The change of ``mac_buf_free`` for six transfers in flight was reviewed
against the requirements in a separate pass that had no part in it. It
worked the cases below through the specification's section "MAC FIFO
threshold", the interface and the patched ``mac_if``, with simulations of
its own models of the MAC and the unpacker.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A MAC that launches its transfer for edge k+1 before it can see the
       fall on edge k sends one more: 9 stored, 1 captured, 1 launched and 6
       after the fall make 17 entries, and one word is lost. A flag round
       trip of over one cycle loses two.
     - high
     - none in the RTL. The requirement counts the six from the fall, and
       release 1.2 counted its four the same way, so the flag falls at 9.
       The specification and interface now say that ``M`` counts from edge
       k, and that such a MAC must count that transfer among its six. A flag
       at 8 would cover it, at a further cost to E2.
     - bench ``loading`` (FIFO check): six transfers after the fall fill the
       16th entry, and a seventh is lost with OVERFLOW
   * - E2
     - A MAC that takes as long to send again after the rise as it takes to
       stop starves the unpacker at full loading, since the flag rises with
       8 entries, about 11 cycles of words. In that pass's model a
       3,071-word symbol took 4,196 cycles against the 4,112 of a G = 32
       slot. With 16 entries no threshold meets both this and E1.
     - high
     - open. The interface requires the MAC to send again within 6 cycles of
       seeing the flag rise. A 32-entry FIFO, with the flag at 24 or 25,
       would remove the limit, as a new RTL release.
     - bench ``workload`` and ``latency`` with a restart of 2 to 6 cycles
       pass; with 2 to 7 cycles the G = 32 burst is 90 cycles late (run
       w1_01)
   * - E3
     - A strobe sent alone after six words is a seventh entry and overflows.
     - medium
     - the interface counts transfers (a word, a strobe, or both), and a
       strobe sent alone is one of the six
     - the bench's MAC counts every transfer after the fall
   * - E4
     - After a MAC interface reset the interface said that transfers sent
       before the flag rises are dropped. With the transmitter stopped, the
       RTL stores them once it has seen the core side out of reset, while
       the flag stays low.
     - low
     - the interface text now follows the RTL and tells the MAC to send
       only after it has seen the flag high
     - not tested: the bench sends after a reset only once the flag is high

Found at the pins after release 1.3
-----------------------------------

These defects of release 1.3 were shown at the chip's pins against the
interface specification. Release 1.4 mends them in the RTL and is laid out
again (run repairs_01 has the failing and passing checks).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - CTRL.RUN cleared in the middle of a symbol froze the unpacker while
       the feed sent the symbol, and a queued one, from rows not yet
       written. STATUS read idle with half a symbol in, so a table or GUARD
       write landed between a symbol's parts, and markers left in the FIFO
       were unpacked later against a new table (SHORT).
     - high
     - the unpacker finishes every symbol that has taken a word or whose
       strobe has reached the feed, whatever RUN is; IDLE needs an empty
       FIFO and an inactive unpacker
     - bench ``loading`` (``run_stop``): half a symbol, a lone and a queued
       symbol stopped 312 cycles after their strobes, strobes alone
   * - D2
     - While a DP_RESET waited for ``mac_clk``, every SPI memory access was
       lost without REFUSED, since IDLE did not see the reset.
     - high
     - a running DP_RESET makes the transmitter busy, so the access is
       refused
     - bench ``latency`` (``reset_wait``): a write and a read in each of the
       12 memories
   * - D3
     - DP_RESET cleared the falling-edge AFE data registers asynchronously
       from a rising-edge flip-flop, so the data changed on the edge at
       which the AFE samples them.
     - medium
     - only the chip reset clears them asynchronously; the datapath reset
       clears their enable, so they take 0 on a falling edge
     - bench ``latency`` (``reset_edge``), and a watch on every run with
       output that the data change only while ``core_clk`` is low

Constraints and checks eased before release 1.4
-----------------------------------------------

Three targets or constraints were weaker than the requirements or than
the README's claims. Release 1.4 restores each (run route_36).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The own check ``clock_report`` ran in mode func only, and the clock
       report's page was written past a failing part, so scan_clk's skew of
       0.683 ns in mode scan_shift at slow (releases 1.2 and 1.3) went
       unseen.
     - medium
     - the check runs in every mode and fails on a failing part, the page
       is written only from a passing report, and the scan branches are
       trimmed on extracted wires
     - own check ``clock_report``: 0.511 ns in scan_shift at slow (run
       route_36)
   * - T2
     - The constraints assumed a 50% ``core_clk``, so the AFE setup slack
       held for no real clock source.
     - high
     - the constraints of both modes allow 45/55% on every path between
       the two edges; the forwarded clocks are delayed as far as their
       match allows
     - sign-off slack: the AFE setup misses by 0.229 ns at slow (pending);
       it is met within 47.5/52.5%
   * - T3
     - ``spi_mosi`` and ``spi_cs_n`` were timed from the rising edge of
       ``spi_sclk``, so a mode 0 master's data, which change on the falling
       edge, were never timed against the capturing edge 3 ns later.
     - medium
     - timed 0 to 22 ns after the falling edge; the SPI registers' clock is
       delayed to 2.9 ns
     - sign-off slack: ``spi_mosi`` +0.128 ns and ``spi_cs_n`` recovery
       +0.348 ns at slow

The kit's extra DRC rules
-------------------------

These are findings of the kit's whole DRC deck on the ECO's GDS (runs
drc_extra_01 and drc_extra_02). The whole sign-off leaves the extra rules
out above 10,000 cells, and ``make drc-extra`` runs them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - Every narrow metal fill bar of the fill script was 0.4 um wide against
       the 1.00 um minimum of metal fill (M2Fil.a1 to M5Fil.a1: 393,088,
       479,784, 510,820 and 546,368 markers, one per bar, run
       drc_extra_01).
     - medium
     - fixed: flow/fill.py puts bars of 1.0 um, 0.45 um apart and from
       other shapes, first in the ECO flow (run change_03) and from release
       1.4 in the layout flow itself; release 1.2's GDS keeps the narrow
       bars
     - run drc_extra_02: 0 markers in the 88 metal, via, metal fill and
       slit rules; the main and density rules of run signoff_11 pass on the
       same GDS, window coverage 27.2% or more by the fill's estimate
   * - X2
     - 14 supply feeds between the pad ring and the core ring were 35 to
       60 um wide on TopMetal1 and TopMetal2, over the 30 um allowed
       without a slit (Slt.c.TM1, Slt.c.TM2: 7 and 7, run drc_extra_01).
     - medium
     - fixed: flow/feed_pieces.tcl splits each feed wider than 30 um into
       pieces 6 um apart, 17 to 27 um wide, first in the ECO flow (run
       change_03) and from release 1.4 in the power grid stage; release
       1.2's database keeps the wide feeds
     - run drc_extra_02: Slt.c.TM1 and Slt.c.TM2 0; own check
       ``pad_currents`` (10.9 mA against at least 320 mA) and sign-off's
       grid, ir and lvs on the split feeds (run signoff_11)
   * - X3
     - The front-end extra rules (NWell to pSD, with the Activ and GatPoly
       fill rules that the fill script's tiles must meet), LU.d on the new
       GDS and the main rules' rerun within the extra-rules run did not
       end within the session, so the check's verdict was not reached.
       LU.a, LU.c, LU.c1, LU.d1, the wells and the extra density deck found
       0 on the new GDS (run drc_extra_02).
     - low
     - closed: on release 1.5's GDS ``make drc-extra`` ran every deck to its
       end (1 h 41 min) and found 0 markers outside the kit's pad cells,
       whose 1,017 pad-to-cell markers sign-off leaves out
     - run drc_extra_04


Found by the sign-off of release 1.5
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Sign-off's extraction left one load pin of net ``_009485_`` on a node
       of its own at every corner (run signoff_13), although the wires join
       it and LVS passed. OpenROAD joins a DEF net's paths into one tree
       before extraction, and on the router's order of that net's
       statements, five Metal2 segments meeting at one via, it made two.
     - medium
     - fixed in the flow: ``flow/def_order.py`` reads the final DEF as
       OpenROAD does and writes a net that comes out split with the same
       statements in another order; it exits 1 on a net that no order
       joins
     - runs def_order_01 (the split, the fix and the step's failure on a
       truly open net) and signoff_14 (parasitics 3 of 3)

Found at the pad ring and the pins after release 1.5
----------------------------------------------------

These faults of release 1.5 passed every sign-off item and every CI step.
Release 1.6 mends the first in the layout flow; the second was a gap in
the testbench, and the RTL is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The final GDS broke the kit's TopVia2 rules at the four core VDD
       pads (TV2.a 528 and TV2.b 2,156 markers). Each ``sg13g2_IOPadVdd``
       has its own TopMetal2 pin over its inner TopMetal1 rail, joined to
       the rail by 224 cuts of its own on a 2.0 um pitch; the supply feed
       put a second array of cuts on its 2.2 um pitch over the same rail,
       and the two overlapped. Sign-off's ``drc`` item reads the kit's pad
       cells as black boxes and leaves out every marker inside them, so it
       passed, as did the kit's whole deck in run drc_extra_04, which
       counted no marker inside the pad cells.
     - high
     - fixed in the flow: ``flow/pdn_feed.tcl`` puts no cuts of the feed
       over a pad's rail where the pad has its own TopMetal2 pin there; the
       feed joins that pin on TopMetal2 and keeps its cuts where it drops
       to its own TopMetal1. The VSS pads have no such pin and keep their
       cuts.
     - own check ``pad_rules`` (the kit's main and extra rules on the pad
       ring with the pads' own layout), on the final GDS in ``make checks``
       and on the placed DEF in CI (``make pad-rules``); it fails on
       release 1.5 and passes on release 1.6 (run pad_rules_01)
   * - P2
     - The bench did not look at the AFE ports for a grace time after a
       reset that cut a burst (40 cycles after a DP_RESET write, 2 after
       ``rst_n``), so an output that came back in that time went unseen.
       The mutant that leaves ``product_active`` set through the datapath
       reset (``rtl/tx_out.sv``, the weighted products' reset branch) gives
       one transmit enable pulse with zero data 19 cycles after the write,
       and passed all four runs.
     - medium
     - the bench now fails any rise of a transmit enable or any non-zero
       sample once both ports have gone quiet after the reset, from the
       ninth cycle after the write's last SPI bit (the write takes effect
       within eight) or the cycle after ``rst_n``
     - bench ``latency`` (``DP_RESET in mid-traffic``) and ``loading``
       (``drop_reset``) fail on that mutant and pass on the RTL, in
       Verilator and in the four-state simulator. Not covered: an output
       in the first eight cycles after a DP_RESET write, when a burst may
       still start; and the chip reset: the check ``rst_n in
       mid-traffic``, which runs before the DP_RESET one, passes on the
       mutant, since that reset also clears CTRL.
