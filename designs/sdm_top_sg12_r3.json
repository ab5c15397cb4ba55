{
  "top": "sdm_top",
  "files": [
    "rtl/sdm_pkg.sv",
    "rtl/sdm_clock_gate.sv",
    "rtl/sdm_sync2.sv",
    "rtl/sdm_reset_sync.sv",
    "rtl/sdm_llr_ram.sv",
    "rtl/sdm_tile_format.sv",
    "rtl/sdm_tile_metric_array.sv",
    "rtl/sdm_tile_subset_min.sv",
    "rtl/sdm_tile_combiner.sv",
    "rtl/sdm_tile_min_trees.sv",
    "build/eco2/src/rtl/sdm_tile_llr_round.sv",
    "rtl/sdm_tile.sv",
    "rtl/sdm_top_tx_stage.sv",
    "rtl/sdm_top_reset.sv",
    "rtl/sdm_top_west.sv",
    "rtl/sdm_top_lane_feed.sv",
    "rtl/sdm_top_lane_return.sv",
    "rtl/sdm_top_lane.sv",
    "build/eco2/src/rtl/sdm_top_ahb_regs.sv",
    "rtl/sdm_top_format_sync.sv",
    "rtl/sdm_top_format.sv",
    "rtl/sdm_top_broadcast.sv",
    "rtl/sdm_top_llr_frame.sv",
    "rtl/sdm_top_llr_buffer.sv",
    "rtl/sdm_top_llr_out.sv",
    "rtl/sdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sdm_top_tb",
    "files": [
      "build/eco2/src/tb/sdm_tb_ref_pkg.sv",
      "build/eco2/src/tb/sdm_tb_ahb_pkg.sv",
      "build/eco2/src/tb/sdm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.833333",
      "+test=ahb +seed=2 +period_ns=0.833333",
      "+test=apply +seed=3 +period_ns=0.833333",
      "+test=frames +seed=4 +period_ns=0.833333",
      "+test=reset +seed=5 +period_ns=0.833333",
      "+test=passthrough +seed=6 +period_ns=0.833333",
      "+test=id_rev +seed=8 +period_ns=0.833333"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/sdm_model.py",
  "macros": [
    "fakeregfile_128x64",
    "sdm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sdm_top_sg12.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
