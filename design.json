{
  "top": "greigite_bdm",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "lane0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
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
    "top": "greigite_bdm_tb",
    "files": [
      "tb/lane_transmitter.sv",
      "tb/greigite_bdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=frequency",
      "+test=core_resets",
      "+test=lane_resets",
      "+test=link_recovery",
      "+test=config",
      "+test=lane_errors",
      "+test=restart_latency",
      "+test=lane_pulses",
      "+test=lane_clocks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tile.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Carrier frequency offset estimation for burst signals at low SNR (Systems Engineering and Electronics, 2015)",
      "QAM carrier recovery loop with adaptive equalizer (Guilin University of Electronic Technology)"
    ]
  }
}