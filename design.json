{
  "top": "sunbird_ric",
  "files": [
    "rtl/ric_pkg.sv",
    "rtl/ric_apb_regs.sv",
    "rtl/ric_booth_partial_products.sv",
    "rtl/ric_carry_save_adder.sv",
    "rtl/ric_carry_save_tree.sv",
    "rtl/ric_clock_gate.sv",
    "rtl/ric_complex_multiplier.sv",
    "rtl/ric_config_sync.sv",
    "rtl/ric_fft_engine.sv",
    "rtl/ric_fft_output_saturate.sv",
    "rtl/ric_fft_stage.sv",
    "rtl/ric_frame_buffer.sv",
    "rtl/ric_frame_gate.sv",
    "rtl/ric_memory_test_control.sv",
    "rtl/ric_memory_test_sequencer.sv",
    "rtl/ric_memory_test_slice.sv",
    "rtl/ric_overlap_add.sv",
    "rtl/ric_raw_delay.sv",
    "rtl/ric_reciprocal_rom.sv",
    "rtl/ric_reset_sync.sv",
    "rtl/ric_ridge_detect.sv",
    "rtl/ric_ridge_tracker.sv",
    "rtl/ric_rom_multiplier.sv",
    "rtl/ric_sequencer.sv",
    "rtl/ric_sklansky_adder.sv",
    "rtl/ric_spectrogram.sv",
    "rtl/ric_sram_1p.sv",
    "rtl/ric_sram_2p.sv",
    "rtl/ric_stream_in.sv",
    "rtl/ric_subtract.sv",
    "rtl/ric_sync.sv",
    "rtl/ric_track_multiplier.sv",
    "rtl/ric_twiddle_rom.sv",
    "rtl/ric_window.sv",
    "rtl/ric_window_rom.sv",
    "rtl/sunbird_ric.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.1428,
      "target_ns": 7.1428
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sunbird_ric_tb",
    "files": [
      "tb/ric_bench_pkg.sv",
      "tb/ric_apb_master.sv",
      "tb/ric_stream_agent.sv",
      "tb/sunbird_ric_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chirps",
      "+test=saturation",
      "+test=reset_core",
      "+test=stream",
      "+test=reset_apb",
      "+test=apb",
      "+test=bypass",
      "+test=first_slot",
      "+test=config_change",
      "+test=idle_gap",
      "+test=tracking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ric_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/sunbird_ric_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
