{
  "top": "margilan_rve",
  "files": [
    "rtl/rve_ahb_regs.sv",
    "rtl/rve_booth_encode.sv",
    "rtl/rve_cfar.sv",
    "rtl/rve_cfar_carry.sv",
    "rtl/rve_cfar_compress.sv",
    "rtl/rve_cfar_detector.sv",
    "rtl/rve_clock_buffer.sv",
    "rtl/rve_clock_divider.sv",
    "rtl/rve_clock_enable.sv",
    "rtl/rve_clock_gate.sv",
    "rtl/rve_clock_mux.sv",
    "rtl/rve_clock_nand.sv",
    "rtl/rve_clock_test_mux.sv",
    "rtl/rve_clocks.sv",
    "rtl/rve_config.sv",
    "rtl/rve_fft.sv",
    "rtl/rve_fft_butterfly.sv",
    "rtl/rve_fft_memory_stage.sv",
    "rtl/rve_fft_register_stage.sv",
    "rtl/rve_fft_twiddle.sv",
    "rtl/rve_fft_twiddle_product.sv",
    "rtl/rve_flush_handshake.sv",
    "rtl/rve_hann_rom.sv",
    "rtl/rve_ingress.sv",
    "rtl/rve_multiply_add.sv",
    "rtl/rve_pairing.sv",
    "rtl/rve_pairing_match.sv",
    "rtl/rve_phase.sv",
    "rtl/rve_phase_cordic_stage.sv",
    "rtl/rve_point_fifo.sv",
    "rtl/rve_power.sv",
    "rtl/rve_prefix_adder.sv",
    "rtl/rve_prefix_compare.sv",
    "rtl/rve_resampler.sv",
    "rtl/rve_resampler_divide_stage.sv",
    "rtl/rve_resampler_multiply.sv",
    "rtl/rve_reset_sync.sv",
    "rtl/rve_sample_fifo.sv",
    "rtl/rve_sram_1p_256x32.sv",
    "rtl/rve_sram_2p_256x16.sv",
    "rtl/rve_sram_2p_256x32.sv",
    "rtl/rve_sync.sv",
    "rtl/rve_twiddle_rom.sv",
    "rtl/rve_window.sv",
    "rtl/margilan_rve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.143,
      "target_ns": 7.143
    },
    {
      "port": "clk_smp_f",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_smp_s",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_fab",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "margilan_rve_tb",
    "files": [
      "tb/margilan_rve_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_slow",
      "+test=rate_switch",
      "+test=rate_switch_phase",
      "+test=resets",
      "+test=resets_slow",
      "+test=config",
      "+test=backpressure",
      "+test=fifo_fields",
      "+test=errors",
      "+test=short_chirps",
      "+test=ahb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rve_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/margilan_rve_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chirp_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}