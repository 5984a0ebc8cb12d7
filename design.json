{
  "top": "wsb",
  "files": [
    "rtl/wsb_pkg.sv",
    "rtl/wsb_sync.sv",
    "rtl/wsb_reset_sync.sv",
    "rtl/wsb_clock_gate.sv",
    "rtl/wsb_sram_1p256x64.sv",
    "rtl/wsb_sram_1p512x64.sv",
    "rtl/wsb_sram_1p512x16.sv",
    "rtl/wsb_sram_2p512x32.sv",
    "rtl/wsb_async_fifo.sv",
    "rtl/wsb_fmt_bridge.sv",
    "rtl/wsb_config.sv",
    "rtl/wsb_hazard.sv",
    "rtl/wsb_ingest.sv",
    "rtl/wsb_slot_manager.sv",
    "rtl/wsb_drain.sv",
    "rtl/wsb_verify.sv",
    "rtl/wsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_fmt",
      "period_ns": 11.111,
      "target_ns": 11.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wsb_tb",
    "files": [
      "tb/wsb_ref_pkg.sv",
      "tb/wsb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decisions",
      "+test=hazard",
      "+test=prt_full",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset,both_reset",
      "+test=fmt_reset",
      "+test=zones",
      "+test=order,refill",
      "+test=late_insert"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/wsb_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/wsb.sdc"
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
