# Cutworm-TX: the implementation's part of sign-off, shared by the final
# layout's configurations and those of the release 1.3 ECO

# Cell views, with the pads and bond pads of the ring
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# Pad views for the corners
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# The tester's budgets for the functional pins in scan_shift, a quarter of
# the shift period each way, as for the chain pins
[[timing.port]]
name = ["mac_data*", "mac_valid", "mac_sym_start", "spi_cs_n", "spi_mosi", "scan_en"]
modes = ["scan_shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["afe_a_data*", "afe_a_clk", "afe_b_data*", "afe_b_clk", "spi_miso", "mac_buf_free", "irq", "tx_en_a", "tx_en_b"]
modes = ["scan_shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad"]
reason = "the board's 10 pF load lies above the output pads' Liberty limit of 2.6 pF at slow, and within their tables, which reach 30 pF"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; with scan_en low the scan flip-flops take their data inputs"

# Crossings
# An entry that names its modes comes first in them, so the SPI reset entry
# ahead of the chip reset takes the SPI transfer logic.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.u_shift.*"]
modes = ["func"]
reason = "the SPI transfer logic is cleared by rst_n and while spi_cs_n is high; in mode 0 the master changes spi_mosi and spi_cs_n on the falling edge of spi_sclk and samples on the rising edge, so spi_sclk is low at both edges of spi_cs_n and the release of the clear needs no synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset, asserted at once and released through a reset synchronizer in each of the core and MAC domains"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_mac_if.write_gray",
  "u_core.u_mac_if.read_gray",
  "u_core.u_mac_if.strobe_toggle",
  "u_core.u_mac_if.overflow_toggle",
  "u_core.u_mac_if.core_up",
  "u_core.u_mac_if.ready_core",
  "u_core.u_clk_rst.handshake_request",
  "u_core.u_clk_rst.mac_side_in_reset",
  "u_core.u_spi_regs.u_shift.item_toggle",
]
reason = "Gray-coded FIFO pointers, the toggles of the symbol strobe, the FIFO overflow and each received SPI item, and the levels of the reset handshake, the core's readiness and the buffer release"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mac_if.g_entry*.value"]
to = ["u_core.u_mac_if.fifo_word", "u_core.u_mac_if.fifo_has_word", "u_core.u_mac_if.fifo_end"]
reason = "FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_shift.item_data", "u_core.u_spi_regs.u_shift.item_kind"]
to = ["u_core.u_spi_regs.item_data", "u_core.u_spi_regs.item_kind"]
reason = "received SPI items, held by the shift logic and taken on the core clock after their toggle has crossed"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_regs.read_data"]
to = ["u_core.u_spi_regs.u_shift.miso", "u_core.u_spi_regs.u_shift.miso_shift"]
reason = "the read word is held on the core clock from a few core cycles after the address has crossed, and the shift logic loads it after the eight dummy bits, 400 ns later"

# Coverage
[[coverage.exclude]]
module = "rotation_octant_rom"
reason = "the octant table holds every f from 0 to 512, but at FFT_RADIX_LOG2 = 3 the only rotations in logic are those of groups 2 and 3, whose exponents are multiples of 64 and 8, so 448 of its 513 entries and the default are never addressed; synthesis removes them"

[[coverage.exclude]]
module = "tx_out_window_table"
text = ["8'd32: weight", "8'd64: weight", "8'd96: weight", "8'd128: weight", "8'd160: weight", "8'd192: weight", "8'd224: weight"]
reason = "the index is (2i + 1) * 128 / beta, an odd multiple of 2^k with k at most 4 for beta from 8 to 128, so the odd multiples of 32 are never addressed"

[[coverage.exclude]]
module = "ifft"
text = ["return last > STAGES ? STAGES : last;"]
reason = "a parameter function; at FFT_RADIX_LOG2 = 3 the last group ends exactly at stage 12"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the scan bit for half a cycle where a chain passes from one clock tree to another, so that the skew between the trees cannot shift the chain"
