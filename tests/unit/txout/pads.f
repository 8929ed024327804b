rtl/pad_input.sv
rtl/pad_output.sv
rtl/pad_core_power.sv
rtl/pad_core_ground.sv
rtl/pad_io_power.sv
rtl/pad_io_ground.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
tests/unit/txout/tb_pads.sv
