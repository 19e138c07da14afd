{
  "top": "htd",
  "files": [
    "rtl/htd_sync.sv",
    "rtl/htd_reset_sync.sv",
    "rtl/htd_clock_gate.sv",
    "rtl/htd_bank.sv",
    "rtl/htd_rsqrt.sv",
    "rtl/htd_lane.sv",
    "rtl/htd_collect.sv",
    "rtl/htd_factor.sv",
    "rtl/htd_seq.sv",
    "rtl/htd_sample.sv",
    "rtl/htd_score.sv",
    "rtl/htd_cfg.sv",
    "rtl/htd_ring.sv",
    "rtl/htd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
    "top": "htd_tb",
    "files": [
      "tb/htd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=workload +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=frame_eop +seed=5",
      "+test=frame_eob +seed=6",
      "+test=reload +seed=7",
      "+test=bright +seed=8",
      "+test=flat +seed=9",
      "+test=scale +seed=10",
      "+test=commit_lock +seed=11",
      "+test=ring_busy +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/htd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "HTD_LANES=8"
  ]
}