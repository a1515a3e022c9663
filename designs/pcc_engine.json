{
  "top": "pcc_engine",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pcc_bank_tb",
    "files": [
      "rtl/bank/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.stim",
      "tests/cases/*.exp"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+case=workload",
      "+case=stall +res=stall",
      "+case=aligned",
      "+case=ahead",
      "+case=single",
      "+case=moves",
      "+case=breach",
      "+case=ring",
      "+case=resets",
      "+case=overflow",
      "+case=index",
      "+case=rearm +test_mode=pulse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "flow/sdc/pcc_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
