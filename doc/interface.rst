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
``mac_buf_free``       out    west   async       the FIFO can take at least 4 more words
``afe_a_data[11:0]``   out    east   afe_a_clk   port A sample
``afe_a_clk``          out    east   --          port A forwarded clock, inverted core_clk
``afe_b_data[11:0]``   out    east   afe_b_clk   port B sample
``afe_b_clk``          out    east   --          port B forwarded clock, inverted core_clk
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
word. The FIFO holds 16 entries; ``mac_buf_free`` falls when fewer than 5
entries are free, and the MAC may send up to 4 words after it falls. Words
sent into a full FIFO are lost and set the overflow status bit.
``mac_buf_free`` is low while either side of the FIFO is in reset, while the
transmitter is stopped (``CTRL.RUN`` = 0), and while the unpacker has no
buffer released to fill.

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
after that bit; an item cut short by ``spi_cs_n`` is ignored.

Address ``[15:12]`` selects the region: 0 the registers, 1 to 12 the
memories. For registers, ``[7:0]`` is the register number. For memories other
than the carrier table, ``[10:1]`` is the word address and ``[0]`` the half
(0 for bits 31:0, 1 for bits 63:32; the 48-bit memories have 16 bits in
their high half). For the carrier table, ``[10:0]`` is the carrier number
(1 to 2,047) and each data item is the 16-bit entry.

Registers
---------

======  ==========  ====  =============================================================
addr    name        acc.  fields
======  ==========  ====  =============================================================
0x00    ID          RO    0x43545831
0x01    CTRL        RW    0 RUN, 1 PORT_A_EN, 2 PORT_B_EN, 8 DP_RESET, 9 MAC_RESET
0x02    GUARD       RW    10:0 G (32 to 1,024, a multiple of 32), 18:16 window code
0x03    STATUS      R/W1C 0 IDLE (RO), 1 REFUSED, 2 SHORT, 3 LONG, 4 DROPPED, 5 OVERFLOW
0x04    IRQ_EN      RW    same bits as STATUS 5:1
0x05    SYMBOLS     RO    count of symbols started since the datapath reset, 32 bits
======  ==========  ====  =============================================================

Window codes 0 to 5 give ``beta`` = 0, 8, 16, 32, 64 and 128. After reset
``G`` = 32 and ``beta`` = 0. A write to GUARD that gives a ``G`` outside
32 to 1,024, not a multiple of 32, a code above 5 or ``2 beta > G`` is refused:
the register keeps its value and REFUSED is set.

The transmitter is idle when ``CTRL.RUN`` is 0 and no symbol is in the feed,
the IFFT or ``tx_out``. GUARD, the carrier table, the codebook and the
twiddles accept writes only while idle. The working memories (carrier
buffers, delay lines, guard buffer) accept reads and writes only while idle.
A refused write changes nothing, a refused read returns 0, and both set
REFUSED.

``irq`` is high while ``STATUS & IRQ_EN`` is not zero.

``DP_RESET`` and ``MAC_RESET`` start a soft reset when written with 1. They
read 1 until that reset has ended in every domain that it covers, and then
clear themselves.

Resets
------

==================  ====================================  ==========================================
reset               covers                                minimum length
==================  ====================================  ==========================================
``rst_n``           everything                            50 ns low, with ``core_clk`` and ``mac_clk`` running
``CTRL.DP_RESET``   ``mac_if`` (both sides), unpacker,    self-timed: ends within 16 core cycles and
                    feed to ``tx_out``                    8 ``mac_clk`` cycles once both clocks run
``CTRL.MAC_RESET``  ``mac_if`` (both sides), the          self-timed, as above
                    unpacker's symbol, the queued strobe
==================  ====================================  ==========================================
