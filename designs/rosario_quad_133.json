{
  "top": "rosario_quad",
  "files": [
    "rtl/common/rosario_pkg.sv",
    "rtl/common/bie_*.sv",
    "rtl/quad/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rosario_bie_tb",
    "files": [
      "rtl/top/*.sv",
      "model/rosario_model_pkg.sv",
      "tb/rosario_bench_pkg.sv",
      "tb/rosario_bie_monitor.sv",
      "tb/rosario_bie_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_quad_se",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bist +seed=2",
      "+test=stalls +seed=3",
      "+test=registers +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=6",
      "+test=reset_tap +seed=7",
      "+test=reset_all +seed=8",
      "+test=harmonics +seed=9",
      "+test=edges +seed=10",
      "+test=contention +seed=11",
      "+test=bist_resets +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rosario_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rosario_quad.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
