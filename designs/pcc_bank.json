{
  "top": "pcc_bank",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/engine/*.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_bank_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.stim",
      "tests/cases/*.exp"
    ],
    "seconds": 40,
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
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "pcc_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "flow/sdc/pcc_bank.sdc"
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
