{
  "top": "ins",
  "files": [
    "rtl/ins_pkg.sv",
    "rtl/ins.sv",
    "rtl/ins_alloc.sv",
    "rtl/ins_canceller.sv",
    "rtl/ins_canceller_sum.sv",
    "rtl/ins_clock_gate.sv",
    "rtl/ins_clock_mux.sv",
    "rtl/ins_ctrl.sv",
    "rtl/ins_fft.sv",
    "rtl/ins_fft_bf2i.sv",
    "rtl/ins_fft_bf2ii.sv",
    "rtl/ins_fft_butterfly.sv",
    "rtl/ins_fft_delay_reg.sv",
    "rtl/ins_fft_delay_sram.sv",
    "rtl/ins_fft_twiddle.sv",
    "rtl/ins_fft_twiddle_rom.sv",
    "rtl/ins_impulse.sv",
    "rtl/ins_input.sv",
    "rtl/ins_mbist.sv",
    "rtl/ins_output.sv",
    "rtl/ins_regs.sv",
    "rtl/ins_reset_sync.sv",
    "rtl/ins_ring.sv",
    "rtl/ins_sine_table.sv",
    "rtl/ins_sram_1p.sv",
    "rtl/ins_sram_2p.sv",
    "rtl/ins_sram_collar.sv",
    "rtl/ins_stats.sv",
    "rtl/ins_stats_bank.sv",
    "rtl/ins_stats_update.sv",
    "rtl/ins_symbuf.sv",
    "rtl/ins_sync.sv",
    "rtl/ins_tap.sv",
    "rtl/ins_tracker.sv",
    "rtl/ins_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ins_tb",
    "files": [
      "tb/ins_watch.sv",
      "tb/ins_tb.sv"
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
      "+test=acquire",
      "+test=offcentre",
      "+test=floor",
      "+test=framing",
      "+test=flush",
      "+test=reset_traffic",
      "+test=bist",
      "+test=ring_tap",
      "+test=reset_ring",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bist_tap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ins_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
