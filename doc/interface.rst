Cutworm-TX interface
====================

This page gives what is seen at the pins and in the registers of
``cutworm_tx``, fully enough to verify the chip from. Numbers and formats of
the data path are in the specification.

Ports
-----

=====================  =====  =====  ==========  ================================================
port                   dir    side   clock       function
=====================  =====  =====  ==========  ================================================
``mac_clk``            in     west   --          MAC interface clock, 100 MHz, forwarded with data
``mac_data[15:0]``     in     west   mac_clk     symbol data word
``mac_valid``          in     west   mac_clk     ``mac_data`` holds a word
``mac_sym_start``      in     west   mac_clk     one-cycle strobe after the symbol's last word
``mac_buf_free``       out    west   async       the FIFO can take at least 6 more words
``afe_a_data[11:0]``   out    east   afe_a_clk   port A sample
``afe_a_clk``          out    east   --          port A forwarded clock, a copy of core_clk
``afe_b_data[11:0]``   out    east   afe_b_clk   port B sample
``afe_b_clk``          out    east   --          port B forwarded clock, a copy of core_clk
``core_clk``           in     south  --          core clock, 100 MHz (scan clock in scan_shift)
``rst_n``              in     south  async       chip reset, active low
``spi_sclk``           in     south  --          SPI clock, up to 20 MHz, mode 0
``spi_cs_n``           in     south  spi_sclk    SPI chip select, active low
``spi_mosi``           in     south  spi_sclk    SPI data in
``spi_miso``           out    south  spi_sclk    SPI data out
``irq``                out    south  async       interrupt, active high, level
``tx_en_a``            out    south  async       port A is sending a burst
``tx_en_b``            out    south  async       port B is sending a burst
``scan_in[3:0]``       in     north  scan_clk    scan chain inputs
``scan_out[3:0]``      out    north  scan_clk    scan chain outputs
``scan_en``            in     north  static      scan shift enable
``scan_mode``          in     north  static      scan mode: MAC and SPI domains on core_clk
=====================  =====  =====  ==========  ================================================

In normal operation ``scan_en`` and ``scan_mode`` are held low.

MAC interface
-------------

``mac_data``, ``mac_valid`` and ``mac_sym_start`` are sampled on the rising
edge of ``mac_clk``. A symbol is the words of one symbol (``mac_valid`` high)
followed by one cycle of ``mac_sym_start``. If ``mac_valid`` and
``mac_sym_start`` are high in the same cycle, that word is the symbol's last
word. A symbol whose streams are all unloaded or notched has no words and is
the strobe alone. Successive strobes must be at least two ``mac_clk`` cycles
apart, because the strobe crosses to ``core_clk`` as a toggle. A transfer
enters the FIFO on the next rising edge of ``mac_clk``, so ``mac_clk`` must
give at least one more rising edge after a symbol's last transfer.

The FIFO holds 16 entries plus one output register. A transfer is a
``mac_clk`` cycle with ``mac_valid`` or ``mac_sym_start`` high, and it takes
one entry, so a strobe sent alone takes one too. ``mac_buf_free`` is
registered on ``mac_clk`` and falls when the stored entries plus the
transfer in the capture register reach 9, so the 6 transfers that the MAC
may still send after it falls always fit. These are the transfers sampled
on the 6 rising ``mac_clk`` edges after the one on which the flag fell, so
a MAC that sees the flag one edge later must count that edge among its
six. Release 1.2 let the MAC send 4 and dropped the flag at 11. Transfers
sent while the flag is low are still stored if there is room. A word or an
end marker sent into a full FIFO is lost, and a run of lost entries raises
one OVERFLOW event.

``mac_buf_free`` is also low while either side of the FIFO is in reset, while
the transmitter is stopped (``CTRL.RUN`` = 0), and while the unpacker has no
buffer released to fill. It falls within 1 core and 3 ``mac_clk`` cycles of
any of these. After a reset the MAC side takes words and strobes only once it
has seen the core side out of reset, and it drops anything sent earlier. The
flag can rise on the same edge as the first transfer that is taken, but it
stays low while the transmitter is stopped or no buffer is released, and
transfers sent in that time are stored all the same. The MAC should
therefore send only once it has seen the flag high.

Symbols
-------

The strobe and the end marker travel separately, so the strobe reaches the
feed without waiting behind the symbol's words. The feed starts a symbol 4 or
5 cycles after the strobe arrives in the core, always on the even cycle of a
free-running phase. That delay leaves the unpacker time to write row 0 of a
one-word symbol whose word arrives with the strobe.

==========================================  ==============================================================
strobe arrives                              outcome
==========================================  ==============================================================
no symbol running                           a new burst starts at the fixed latency
while a symbol runs, before its grid point  queued; starts exactly one slot ``T = 4096 + G - beta`` after
                                            the running symbol
after the grid point                        a new burst at the fixed latency; the previous tail is added
                                            to its first samples if it still runs
while one is already queued                 dropped; DROPPED is set, and the unpacker discards that
                                            symbol's words up to its marker
while ``CTRL.RUN`` = 0                      nothing starts and DROPPED is not set, even when one is
                                            queued; the symbol's buffer is passed over so that ping-pong
                                            order is kept. A strobe queued before RUN is cleared still
                                            starts on its grid point.
==========================================  ==============================================================

A dropped symbol, or one whose strobe came while RUN was 0, whose end
marker reaches the unpacker before its strobe reaches the feed is unpacked
like any other and may set SHORT or LONG.

While ``CTRL.RUN`` is 0 the unpacker finishes every symbol that has taken a
word or whose strobe the feed has taken, so that it goes out with its own
points. A symbol whose strobe arrives while the transmitter is stopped is
taken from the FIFO up to its marker and not written. Words of a symbol
whose strobe has not arrived stay in the FIFO until RUN is set, and while
the FIFO holds any entry the transmitter is not idle.

The unpacker fills buffer ``n mod 2`` with symbol ``n`` and writes only a
buffer that the feed has finished with. A symbol that is short of words ends
at the first carrier that lacks bits; that carrier's row and all later rows
keep their old contents, and SHORT is set once. Words beyond the symbol's bit
count are discarded up to the marker and LONG is set once. Spare bits in the
last word are ignored.

The symbol number used for the pseudo-random BPSK counts started symbols from
0 after the datapath reset, modulo 256. Dropped symbols do not count.

SPI
---

Mode 0 (clock idle low, data sampled on the rising edge, changed on the
falling edge), most significant bit first. Each transfer is framed by
``spi_cs_n`` low. A write is 56 bits: command 0x02, a 16-bit address and
32 bits of data. A read is 64 bits: command 0x03, a 16-bit address, 8 dummy
bits, then 32 bits of data on ``spi_miso``. ``spi_miso`` changes after the
rising edge, one bit ahead, and its first bit is driven from the falling edge
of ``spi_cs_n``. A transfer with another command or fewer bits is ignored.

A transfer may carry more than one data item: while ``spi_cs_n`` stays low,
each further item goes to (or comes from) the next address. Items are 16 bits
in the carrier table region and 32 bits everywhere else. A write item takes
effect when its last bit has been sampled, even if ``spi_cs_n`` rises right
after that bit, and an item cut short by ``spi_cs_n`` is ignored. A write
item takes effect in the core within 8 core cycles of the rising edge that
samples its last bit.

Address ``[15:12]`` selects the region: 0 the registers, 1 to 12 the
memories. For registers, ``[7:0]`` is the register number and ``[11:8]``
are ignored. For memories other
than the carrier table, ``[10:1]`` is the word address and ``[0]`` the half
(0 for bits 31:0, 1 for bits 63:32; the 48-bit memories have 16 bits in
their high half). For the carrier table, ``[10:0]`` is the carrier number
(1 to 2,047) and each data item is the 16-bit entry. A memory with fewer
words wraps the word address at its size. Bits that a memory lacks (half 1
of memory 8, bits 63:48 of a 48-bit memory) read 0 and ignore writes.

Registers
---------

======  ==========  =====  =============================================================
addr    name        acc.   fields
======  ==========  =====  =============================================================
0x00    ID          RO     0x43545831
0x01    CTRL        RW     0 RUN, 1 PORT_A_EN, 2 PORT_B_EN, 8 DP_RESET, 9 MAC_RESET
0x02    GUARD       RW     10:0 G (32 to 1,024, a multiple of 32), 18:16 window code
0x03    STATUS      R/W1C  0 IDLE (RO), 1 REFUSED, 2 SHORT, 3 LONG, 4 DROPPED, 5 OVERFLOW
0x04    IRQ_EN      RW     same bits as STATUS 5:1
0x05    SYMBOLS     RO     count of symbols started since the datapath reset, 32 bits
======  ==========  =====  =============================================================

Window codes 0 to 5 give ``beta`` = 0, 8, 16, 32, 64 and 128. After reset
``G`` = 32 and ``beta`` = 0. A write to GUARD that gives a ``G`` outside
32 to 1,024, not a multiple of 32, a code above 5 or ``2 beta > G`` is refused:
the register keeps its value and REFUSED is set. Bits outside the fields
read 0 and are ignored on writes, and a GUARD write is judged by its two
fields alone.

The transmitter is idle when ``CTRL.RUN`` is 0, no symbol is in the feed,
the precoder, the rotator, the IFFT or ``tx_out``, the unpacker holds no
part of a symbol, the MAC FIFO holds no entry, and no ``DP_RESET`` runs. GUARD, the carrier table, the codebook and the twiddles
accept writes only while idle, and every memory accepts reads and writes only
while idle, since the data path uses each of them in nearly every cycle. A
refused write changes nothing, a refused read returns 0, and both set
REFUSED. A symbol that the MAC left unfinished keeps the transmitter from
being idle until ``MAC_RESET`` or ``DP_RESET``. Once RUN is 0 and the
unpacker holds nothing, IDLE reads 1 one cycle after the AFE samples the
last sample of the tail, from the rising edge on which an enabled port's
``tx_en_a`` or ``tx_en_b`` falls.

Reads and writes of carrier 0, regions 13 to 15, unmapped registers, and
writes to ID or SYMBOLS are ignored: reads give 0 and REFUSED is not set.
Within a transfer the address bits 11:0 count up and wrap, so the region and
the item length stay fixed; address bit 11 is ignored for memories. A read
item's value is fetched when the item before it is loaded for output, or,
for the first item, when the header completes, and REFUSED for a refused read is set only when that item is loaded for
output. ``spi_miso`` drives 0 outside read data and is never tristated. A
STATUS event in the same cycle as its write-one-to-clear leaves the bit set.

``irq`` is high while ``STATUS & IRQ_EN`` is not zero.

``DP_RESET`` and ``MAC_RESET`` start a soft reset when written with 1. They
read 1 until that reset has ended in every domain that it covers, and then
clear themselves. The other CTRL bits of the same write take effect at once.
Writing one of them again while it runs starts another handshake. Without
``mac_clk`` a soft reset waits, and its bit reads 1 until it ends. While
``DP_RESET`` runs IDLE reads 0, so every memory access and GUARD write is
refused and sets REFUSED.

Outputs
-------

``afe_a_data`` and ``afe_b_data`` change on the falling edge of ``core_clk``,
also when a ``DP_RESET`` clears them, and are 0 when no symbol is active or
when the port's enable is low. Only ``rst_n`` clears them at once.
``afe_a_clk`` and ``afe_b_clk`` are copies of ``core_clk``, which rise on its
rising edge and fall on its falling edge. At the board the data therefore
change with the forwarded clock's falling edge, and the AFE samples them on
its rising edge, half a period later. The clocks run from the release of
``rst_n`` on, through soft resets. A chip reset that asserts while they are
high ends their high phase early. ``tx_en_a`` and ``tx_en_b`` are high while
their port is enabled and sends a burst. They change on the rising edge of
``core_clk``, so they rise on the edge at which the AFE samples the first
sample and fall one cycle after the last sample of the tail. They are not
timed against the forwarded clocks. ``irq`` is registered.

Resets
------

Registers in ``spi_regs`` are reset only by ``rst_n``; SYMBOLS is also
cleared by ``DP_RESET``. In scan mode every generated reset comes straight
from ``rst_n``, and ``spi_cs_n`` resets nothing.

==================  ======================================  =============================================
reset               covers                                  minimum length
==================  ======================================  =============================================
``rst_n``           everything, including the SPI shift     50 ns low, with ``core_clk`` and ``mac_clk``
                    logic and its held item                 running
``CTRL.DP_RESET``   ``mac_if`` (both sides), unpacker,      self-timed: ends within 16 core cycles and
                    feed to ``tx_out``; not the registers   8 ``mac_clk`` cycles once both clocks run.
                    nor the forwarded clocks                It holds the datapath in reset from the
                                                            write until it ends, so without ``mac_clk``
                                                            the AFE data stay 0 until then.
``CTRL.MAC_RESET``  ``mac_if`` (both sides), the            self-timed, as above
                    unpacker's symbol, the queued strobe
==================  ======================================  =============================================

The core leaves the chip reset on the second rising edge of ``core_clk``
after ``rst_n`` rises. The forwarded clocks are held low during the chip
reset and rise first on the next rising edge of ``core_clk`` after that
edge, between 2 and 3 periods after ``rst_n`` rises, depending on its
phase. A rise of ``rst_n`` within the synchronizer's recovery and removal
window of a rising edge may be taken one edge later. In scan mode the core
follows ``rst_n`` directly.

``rst_n`` clears the SPI shift logic asynchronously, and so does
``spi_cs_n`` high, which clears only the bit counter and the shift state; a
completed item is held in flip-flops that only ``rst_n`` clears, so an SPI
write may be the first access after any reset. Within a crossing the core
side of the MAC interface enters reset first and leaves it last.

A MAC interface reset leaves the feed and everything after it running. A
symbol whose end marker the unpacker has not yet taken is abandoned, even if
the feed already reads it, and its unwritten rows go out with their old
contents. A symbol whose marker is in finishes its rows, and one that is
passed over stays passed over and sets neither SHORT nor LONG. The queued
strobe is cleared. Once the feed has finished its symbol, the unpacker and the feed
both restart from buffer 0, and only then does ``mac_buf_free`` rise again.

Where requests meet
-------------------

==============================================  ================================================================
requests                                        outcome
==============================================  ================================================================
SPI and the data path on any memory             SPI is served only while idle; otherwise it is refused
feed and unpacker on the table and a buffer     feed on even cycles, unpacker on odd cycles of the phase
guard replay and next symbol's guard writes     alternate cycles; addresses stay apart because ``2 beta <= G``
strobe and end marker of one symbol             independent paths; the order of arrival is free
STATUS event and its write-one-to-clear         the bit stays set
``DP_RESET`` and ``MAC_RESET`` in one write     both run; the datapath reset covers the other
table write while stopped and the unpacker's    the unpacker drops its prefetched rows before its first word,
prefetched rows                                 so the write takes effect
==============================================  ================================================================
