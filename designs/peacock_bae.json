{
  "top": "peacock_bae",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "rx_clk0",
      "period_ns": 5.2083,
      "target_ns": 5.2083
    },
    {
      "port": "rx_clk1",
      "period_ns": 5.2083,
      "target_ns": 5.2083
    },
    {
      "port": "rx_clk2",
      "period_ns": 5.2083,
      "target_ns": 5.2083
    },
    {
      "port": "rx_clk3",
      "period_ns": 5.2083,
      "target_ns": 5.2083
    },
    {
      "port": "rx_clk4",
      "period_ns": 5.2083,
      "target_ns": 5.2083
    },
    {
      "port": "rx_clk5",
      "period_ns": 5.2083,
      "target_ns": 5.2083
    },
    {
      "port": "rx_clk6",
      "period_ns": 5.2083,
      "target_ns": 5.2083
    },
    {
      "port": "rx_clk7",
      "period_ns": 5.2083,
      "target_ns": 5.2083
    },
    {
      "port": "ring_clk",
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
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst7_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peacock_bae_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/peacock_bae_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=realign",
      "+test=resets",
      "+test=ring",
      "+test=window",
      "+test=errors",
      "+test=backpressure",
      "+test=commas",
      "+test=retrigger",
      "+test=closeddrop",
      "+test=realign +seed=2",
      "+test=packets"
    ],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/run_chain.py",
  "macros": [
    "lane_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/peacock_bae/config.mk",
    "sdc": [
      "constraints/peacock_bae.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
