{
  "top": "yambio_evm",
  "files": [
    "rtl/apb_regs.sv",
    "rtl/capture_arbiter.sv",
    "rtl/capture_buffer.sv",
    "rtl/capture_reader.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/conjugate_multiplier.sv",
    "rtl/descriptor_store.sv",
    "rtl/equalizer_apply.sv",
    "rtl/equalizer_multiplier.sv",
    "rtl/evm_encoder.sv",
    "rtl/factor_apply.sv",
    "rtl/factor_solver.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_control.sv",
    "rtl/fft_path.sv",
    "rtl/fit_below.sv",
    "rtl/fit_unit.sv",
    "rtl/integer_sqrt.sv",
    "rtl/leading_zero_count.sv",
    "rtl/mantissa_divider.sv",
    "rtl/multiplier_32x32.sv",
    "rtl/qam_slicer.sv",
    "rtl/reset_sync.sv",
    "rtl/serial_divider.sv",
    "rtl/slot_reduction.sv",
    "rtl/sram_sp_256x32.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/symbol_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/window_backend.sv",
    "rtl/yambio_evm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "yambio_evm_tb",
    "files": [
      "tb/yambio_evm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 24,
    "plusargs": [
      "+test=workload",
      "+test=lte",
      "+test=windows",
      "+test=alloc",
      "+test=cases_steps",
      "+test=backpressure",
      "+test=cases_drawn",
      "+test=reset_both",
      "+test=registers",
      "+test=cases",
      "+test=sync",
      "+test=narrow_stream"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/yambio_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/yambio_evm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_path_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
