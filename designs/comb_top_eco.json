{
  "top": "comb_top",
  "files": [
    "build/eco/src/rtl/comb_pkg.sv",
    "build/eco/src/rtl/common/sync_bit.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/clock_mux.sv",
    "build/eco/src/rtl/comb_rp/lane_rx.sv",
    "build/eco/src/rtl/comb_rp/deskew.sv",
    "build/eco/src/rtl/comb_rp/hdr_parse.sv",
    "build/eco/src/rtl/comb_rp/reorder.sv",
    "build/eco/src/rtl/comb_rp/descramble.sv",
    "build/eco/src/rtl/comb_rp/weight.sv",
    "build/eco/src/rtl/comb_rp/op_pack.sv",
    "build/eco/src/rtl/comb_rp/comb_rp.sv",
    "build/eco/src/rtl/common/sram_256x256.sv",
    "build/eco/src/rtl/comb_top/frame_timer.sv",
    "build/eco/src/rtl/comb_top/settings_stage.sv",
    "build/eco/src/rtl/comb_top/register_file.sv",
    "build/eco/src/rtl/comb_top/axi_slave.sv",
    "build/eco/src/rtl/comb_top/event_counters.sv",
    "build/eco/src/rtl/comb_top/decoder_port.sv",
    "build/eco/src/rtl/comb_top/drain_scale.sv",
    "build/eco/src/rtl/comb_top/match_table.sv",
    "build/eco/src/rtl/comb_top/crossbar.sv",
    "build/eco/src/rtl/comb_top/bank_group.sv",
    "build/eco/src/rtl/comb_top/drain_control.sv",
    "build/eco/src/rtl/comb_top/comb_core.sv",
    "build/eco/src/rtl/comb_top/comb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.356336,
      "target_ns": 1.356336
    },
    {
      "port": "lane0_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane1_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane2_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane3_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane4_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane5_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane6_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane7_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane8_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane9_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane10_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane11_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane12_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane13_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane14_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "lane15_clk",
      "period_ns": 1.279872,
      "target_ns": 1.279872
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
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
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane8_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane9_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane10_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane11_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane12_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane13_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane14_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane15_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "comb_tb",
    "files": [
      "build/eco/src/tb/comb_tb_pkg.sv",
      "build/eco/src/tb/comb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=deskew",
      "+test=contention",
      "+test=arith",
      "+test=errors",
      "+test=reset_lane",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=axi",
      "+test=backpressure",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/comb_model.py",
  "macros": [
    "fakeram7_256x256",
    "comb_rp"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/comb_top.func.sdc",
      "constraints/comb_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gvalues",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
