{
  "top": "sdm_tile",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_tile_format.sv",
    "rtl/sdm_tile_metric_array.sv",
    "rtl/sdm_tile_subset_min.sv",
    "rtl/sdm_tile_combiner.sv",
    "rtl/sdm_tile_min_trees.sv",
    "build/eco1/src/rtl/sdm_tile_llr_round.sv",
    "rtl/sdm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sdm_tile_tb",
    "files": [
      "build/eco1/src/tb/sdm_tb_ref_pkg.sv",
      "build/eco1/src/tb/sdm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=vectors +period_ns=0.833333",
      "+test=random +seed=1 +period_ns=0.833333",
      "+test=random +seed=2 +period_ns=0.833333",
      "+test=apply_traffic +seed=3 +period_ns=0.833333",
      "+test=cfg_idle +seed=4 +period_ns=0.833333",
      "+test=reset +seed=5 +period_ns=0.833333",
      "+test=workload +seed=6 +period_ns=0.833333",
      "+test=llr_bound +seed=7 +period_ns=0.833333"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/sdm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sdm_tile_sg12.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
