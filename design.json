{
  "top": "cutworm_tx",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_1p_1024x64.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/tx_out_clock_xor.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_core_ground.sv",
    "rtl/pad_core_power.sv",
    "rtl/pad_io_ground.sv",
    "rtl/pad_io_power.sv",
    "rtl/bpsk_sign.sv",
    "rtl/clk_rst.sv",
    "rtl/cmul_twiddle.sv",
    "rtl/dft.sv",
    "rtl/feed_row_address.sv",
    "rtl/feed_scheduler.sv",
    "rtl/feed.sv",
    "rtl/ifft_delay_2port.sv",
    "rtl/ifft_delay_flops.sv",
    "rtl/ifft_delay_sram.sv",
    "rtl/ifft_cmul_eighth.sv",
    "rtl/rotation_quadrant.sv",
    "rtl/rotation_octant_rom.sv",
    "rtl/rotation_twiddle.sv",
    "rtl/ifft_rotation.sv",
    "rtl/ifft_stage.sv",
    "rtl/ifft_twiddle_memory.sv",
    "rtl/ifft.sv",
    "rtl/mac_if_toggle_receiver.sv",
    "rtl/mac_if.sv",
    "rtl/precoder.sv",
    "rtl/rotator_twiddle.sv",
    "rtl/rotator.sv",
    "rtl/spi_shift.sv",
    "rtl/spi_regs.sv",
    "rtl/tx_out_port.sv",
    "rtl/tx_out_window_table.sv",
    "rtl/tx_out.sv",
    "rtl/qam_map.sv",
    "rtl/unpacker.sv",
    "rtl/cutworm_core.sv",
    "rtl/cutworm_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "mac_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cutworm_tb",
    "files": [
      "tb/cutworm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loading",
      "+test=spi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cutworm",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
