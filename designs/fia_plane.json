{
  "top": "fia_plane",
  "files": [
    "rtl/common/fia_pkg.sv",
    "rtl/plane/fia_link_pkg.sv",
    "rtl/common/fia_[!p]*.sv",
    "rtl/plane/fia_[!l]*.sv",
    "rtl/plane/fia_link_[!p]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "serdes_rx_clk",
      "period_ns": 3.9996,
      "target_ns": 3.9996
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "serdes_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fia_tb",
    "files": [
      "rtl/sram/*.sv",
      "rtl/top/*.sv",
      "tb/models/*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_plane0",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_way",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=plane_reset",
      "+test=link_errors",
      "+test=latency",
      "+test=aligned",
      "+test=control",
      "+test=protocol",
      "+test=tx_latency"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fia_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fia_plane/config.mk",
    "sdc": [
      "constraints/fia_plane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}