{
  "top": "ra_chip",
  "files": [
    "rtl/ra_sync.sv",
    "rtl/ra_clock_mux.sv",
    "rtl/ra_clock_gate.sv",
    "rtl/ra_test_mux.sv",
    "rtl/ra_tie_low.sv",
    "rtl/ra_sram_guard.sv",
    "rtl/ra_sram_512x64.sv",
    "rtl/ra_sram_512x16.sv",
    "rtl/ra_sram_64x64.sv",
    "rtl/ra_sram_256x32.sv",
    "rtl/ra_clock_reset.sv",
    "rtl/ra_capture.sv",
    "rtl/ra_accum.sv",
    "rtl/ra_bank_slice.sv",
    "rtl/ra_counter.sv",
    "rtl/ra_mustrepair.sv",
    "rtl/ra_faillist.sv",
    "rtl/ra_lane.sv",
    "rtl/ra_search.sv",
    "rtl/ra_phase.sv",
    "rtl/ra_regs.sv",
    "rtl/ra_result.sv",
    "rtl/ra_spi.sv",
    "rtl/ra_mbist.sv",
    "rtl/ra_bist_log.sv",
    "rtl/ra_core.sv",
    "rtl/ra_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fail_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "ra_chip_tb",
    "files": [
      "tb/ra_tb_model.sv",
      "tb/ra_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=collisions",
      "+test=search",
      "+test=cases",
      "+test=spi",
      "+test=softreset",
      "+test=drops",
      "+test=mbist",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=steps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ra_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ra_chip/setup.tcl",
    "sdc": [
      "constraints/ra_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "capture_words_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
