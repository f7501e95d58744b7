{
  "top": "sandspit_yc",
  "files": [
    "rtl/yc_clock_gate.sv",
    "rtl/yc_sram.sv",
    "rtl/yc_input.sv",
    "rtl/yc_linebuf.sv",
    "rtl/yc_framestore.sv",
    "rtl/yc_stall.sv",
    "rtl/yc_comb2d.sv",
    "rtl/yc_framecomb.sv",
    "rtl/yc_motion.sv",
    "rtl/yc_blend.sv",
    "rtl/yc_csr.sv",
    "rtl/sandspit_yc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "lite_clk",
      "period_ns": 17.4,
      "target_ns": 17.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sandspit_yc_tb",
    "files": [
      "tb/yc_axi_dram.sv",
      "tb/sandspit_yc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=mixed +backlog",
      "+case=stalls +random_latency +backpressure +seed=3",
      "+case=lock +restart +read_order=before",
      "+case=settings",
      "+case=overflow",
      "+case=flags +restart +read_order=after",
      "+case=errors",
      "+case=reset_core +reset_probe",
      "+case=reset_lite +gating",
      "+case=idle",
      "+case=lock +registers +lite_delay +backpressure +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sandspit_yc.sdc"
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
