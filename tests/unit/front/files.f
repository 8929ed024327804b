+define+FUNCTIONAL
rtl/unpacker.sv
rtl/qam_map.sv
rtl/feed.sv
rtl/feed_scheduler.sv
rtl/feed_row_address.sv
rtl/bpsk_sign.sv
rtl/precoder.sv
rtl/rotator.sv
rtl/rotator_twiddle.sv
rtl/cmul_twiddle.sv
rtl/mac_if.sv
rtl/mac_if_toggle_receiver.sv
rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/sram_1p_1024x32.sv
rtl/sram_1p_1024x64.sv
rtl/sram_1p_256x48.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/front/tb_front.sv
