{
  "top": "stm_slice",
  "files": [
    "rtl/stm_pkg.sv",
    "rtl/stm_sync.sv",
    "rtl/stm_reset_sync.sv",
    "rtl/stm_clock_gate.sv",
    "rtl/stm_sram_control.sv",
    "rtl/stm_sram_512x64.sv",
    "rtl/stm_sram_256x32.sv",
    "rtl/stm_normalizer.sv",
    "rtl/stm_zncc_lane.sv",
    "rtl/stm_best.sv",
    "rtl/stm_subpixel.sv",
    "rtl/stm_mbist.sv",
    "rtl/stm_window.sv",
    "rtl/stm_slice_buffer.sv",
    "rtl/stm_coarse_fetch.sv",
    "rtl/stm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "frydek_stm_tb",
    "files": [
      "rtl/stm_input.sv",
      "rtl/stm_pyramid.sv",
      "rtl/stm_coarse_matcher.sv",
      "rtl/stm_coarse_map.sv",
      "rtl/stm_distributor.sv",
      "rtl/stm_collector.sv",
      "rtl/stm_regs.sv",
      "rtl/stm_tap.sv",
      "rtl/frydek_stm.sv",
      "model/stm_model_pkg.sv",
      "tb/frydek_stm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice1",
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=tilted",
      "+test=backpressure",
      "+test=regs",
      "+test=tap",
      "+test=resets",
      "+test=markers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/stm_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
