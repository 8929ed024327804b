rtl/sync_bit.sv
rtl/reset_mux.sv
rtl/reset_sync.sv
rtl/clock_mux.sv
rtl/clock_gate.sv
rtl/clk_rst.sv
rtl/mac_if_toggle_receiver.sv
rtl/mac_if.sv
rtl/spi_shift.sv
rtl/spi_regs.sv
tests/unit/periph/sg13g2_slgcp_1.sv
tests/unit/periph/sg13g2_mux2_2.sv
tests/unit/periph/sg13g2_mux2_1.sv
