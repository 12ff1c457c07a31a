{
  "top": "lane_slice",
  "files": [
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ring_node.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "rx_clk",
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
      "port": "rx_rst_n",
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
      "rtl/common/sram_256x64.sv",
      "rtl/common/sram_256x128.sv",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram_256x128.v",
      "rtl/top/*.sv",
      "tb/bench_pkg.sv",
      "tb/peacock_bae_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_slice/config.mk",
    "sdc": [
      "constraints/lane_slice.func.sdc"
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
