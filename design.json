{
  "top": "riser_prx",
  "files": [
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/host_if.sv",
    "rtl/config_regs.sv",
    "rtl/cmd_decoder.sv",
    "rtl/result_mux.sv",
    "rtl/capture.sv",
    "rtl/timestamp.sv",
    "rtl/acq_nco.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_power.sv",
    "rtl/acq_engine.sv",
    "rtl/peak_list.sv",
    "rtl/corr_lane.sv",
    "rtl/loop_filter.sv",
    "rtl/riser_prx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_fabric",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "riser_prx_tb",
    "files": [
      "tb/riser_prx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=peak_spread",
      "+test=one_emitter",
      "+test=tracking",
      "+test=regs_errors",
      "+test=agc",
      "+test=reset_core",
      "+test=reset_fabric +fabric_period_ns=20.002",
      "+test=backpressure",
      "+test=reacquire",
      "+test=reuse",
      "+test=replace_adjacent"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_doppler_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
