{
  "top": "fia",
  "files": [
    "rtl/common/fia_pkg.sv",
    "rtl/plane/fia_link_pkg.sv",
    "rtl/common/fia_[!p]*.sv",
    "rtl/sram/*.sv",
    "rtl/plane/fia_[!l]*.sv",
    "rtl/plane/fia_link_[!p]*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "serdes0_rx_clk",
      "period_ns": 3.9996,
      "target_ns": 3.9996
    },
    {
      "port": "serdes1_rx_clk",
      "period_ns": 3.9996,
      "target_ns": 3.9996
    },
    {
      "port": "serdes2_rx_clk",
      "period_ns": 3.9996,
      "target_ns": 3.9996
    },
    {
      "port": "serdes3_rx_clk",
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
      "port": "serdes0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "serdes1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "serdes2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "serdes3_rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fia_tb",
    "files": [
      "tb/models/*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=one_way",
      "+test=reset_core",
      "+test=reset_rx,restart_loss",
      "+test=plane_reset",
      "+test=link_errors",
      "+test=latency",
      "+test=aligned,queue_fill",
      "+test=control",
      "+test=protocol",
      "+test=tx_latency,count_booking",
      "+test=pair_state,hold_bound"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fia_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fia_plane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fia/config.mk",
    "sdc": [
      "constraints/fia.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}