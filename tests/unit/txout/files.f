+define+FUNCTIONAL
rtl/tx_out.sv
rtl/tx_out_port.sv
rtl/tx_out_clock_xor.sv
rtl/tx_out_window_table.sv
rtl/clock_gate.sv
rtl/sram_1p_512x64.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/txout/tb_tx_out.sv
