+define+FUNCTIONAL
rtl/ifft.sv
rtl/ifft_stage.sv
rtl/ifft_rotation.sv
rtl/ifft_delay_flops.sv
rtl/ifft_delay_sram.sv
rtl/ifft_delay_2port.sv
rtl/ifft_twiddle_memory.sv
rtl/rotation_octant_rom.sv
rtl/rotation_quadrant.sv
rtl/rotation_twiddle.sv
rtl/cmul_twiddle.sv
rtl/ifft_cmul_eighth.sv
rtl/clock_gate.sv
rtl/sram_1p_1024x64.sv
rtl/sram_1p_512x64.sv
rtl/sram_1p_256x64.sv
rtl/sram_1p_64x64.sv
rtl/sram_1p_256x48.sv
rtl/sram_2p_256x32.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/unit/ifft/ifft_tb.sv
