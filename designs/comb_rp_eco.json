{
  "top": "comb_rp",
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
    "build/eco/src/rtl/comb_rp/comb_rp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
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
    "top": "comb_tb",
    "files": [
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
      "build/eco/src/rtl/comb_top/comb_top.sv",
      "build/eco/src/tb/comb_tb_pkg.sv",
      "build/eco/src/tb/comb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "instance": "dut.u_rp0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/comb_rp.func.sdc",
      "constraints/comb_rp.shift.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
