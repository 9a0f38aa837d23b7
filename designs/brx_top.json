{
  "top": "brx_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane0_clk",
      "period_ns": 19.996,
      "target_ns": 19.996
    },
    {
      "port": "lane1_clk",
      "period_ns": 19.996,
      "target_ns": 19.996
    },
    {
      "port": "lane2_clk",
      "period_ns": 19.996,
      "target_ns": 19.996
    },
    {
      "port": "lane3_clk",
      "period_ns": 19.996,
      "target_ns": 19.996
    },
    {
      "port": "fabric_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brx_tb",
    "files": [
      "tb/brx_tb_pkg.sv",
      "tb/brx_ahb_master.sv",
      "tb/brx_lane_driver.sv",
      "tb/brx_stream_monitor.sv",
      "tb/brx_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=errors",
      "+test=order",
      "+test=lengths",
      "+test=backpressure",
      "+test=disable",
      "+test=ahb",
      "+test=ahb_reset",
      "+test=backlog",
      "+test=collisions",
      "+test=sweep"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/brx_model.py",
  "macros": [
    "brx_lane",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/brx_top.mk",
    "sdc": [
      "constraints/brx_top.func.sdc",
      "constraints/brx_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_clocks_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
