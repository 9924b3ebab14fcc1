{
  "top": "riser_prx",
  "files": [
    "build/riser_prx_eco1/src/rtl/sram_2p_256x32.sv",
    "build/riser_prx_eco1/src/rtl/sram_1p_256x64.sv",
    "build/riser_prx_eco1/src/rtl/sram_1p_64x64.sv",
    "build/riser_prx_eco1/src/rtl/clock_gate.sv",
    "build/riser_prx_eco1/src/rtl/sync_bit.sv",
    "build/riser_prx_eco1/src/rtl/reset_sync.sv",
    "build/riser_prx_eco1/src/rtl/async_fifo.sv",
    "build/riser_prx_eco1/src/rtl/host_if.sv",
    "build/riser_prx_eco1/src/rtl/config_regs.sv",
    "build/riser_prx_eco1/src/rtl/cmd_decoder.sv",
    "build/riser_prx_eco1/src/rtl/result_mux.sv",
    "build/riser_prx_eco1/src/rtl/capture.sv",
    "build/riser_prx_eco1/src/rtl/timestamp.sv",
    "build/riser_prx_eco1/src/rtl/acq_nco.sv",
    "build/riser_prx_eco1/src/rtl/acq_butterfly.sv",
    "build/riser_prx_eco1/src/rtl/acq_power.sv",
    "build/riser_prx_eco1/src/rtl/acq_engine.sv",
    "build/riser_prx_eco1/src/rtl/peak_list.sv",
    "build/riser_prx_eco1/src/rtl/corr_lane.sv",
    "build/riser_prx_eco1/src/rtl/loop_filter.sv",
    "build/riser_prx_eco1/src/rtl/riser_prx.sv"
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
      "build/riser_prx_eco1/src/tb/riser_prx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/riser_prx_eco1/src/tests/cases"
    ],
    "seconds": null,
    "plusargs": [
      "+test=workload +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=peak_spread +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=one_emitter +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=tracking +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=regs_errors +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=agc +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=reset_core +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=reset_fabric +fabric_period_ns=20.002 +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=backpressure +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=reacquire +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=reuse +case_root=build/riser_prx_eco1/src/tests/cases/",
      "+test=replace_adjacent +case_root=build/riser_prx_eco1/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/riser_prx_eco1/src/model/",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/riser_prx_eco1.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/core_reset.sdc"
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
