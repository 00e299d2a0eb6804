{
  "top": "blackbuck_cmd",
  "files": [
    "rtl/cmd_pkg.sv",
    "rtl/cmd_sram_256x64.sv",
    "rtl/cmd_sram_256x128.sv",
    "rtl/cmd_clock_gate.sv",
    "rtl/cmd_sync.sv",
    "rtl/cmd_west_fifo.sv",
    "rtl/cmd_west.sv",
    "rtl/cmd_luma_fetch.sv",
    "rtl/cmd_neighbor_window.sv",
    "rtl/cmd_neighbor.sv",
    "rtl/cmd_model_parameters.sv",
    "rtl/cmd_model.sv",
    "rtl/cmd_lane_window.sv",
    "rtl/cmd_lane_dc.sv",
    "rtl/cmd_lane_cross.sv",
    "rtl/cmd_lane_satd.sv",
    "rtl/cmd_lane.sv",
    "rtl/cmd_rank.sv",
    "rtl/cmd_xform_engine.sv",
    "rtl/cmd_xform_quant.sv",
    "rtl/cmd_xform.sv",
    "rtl/cmd_east.sv",
    "rtl/cmd_ctrl.sv",
    "rtl/cmd_regs.sv",
    "rtl/blackbuck_cmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_reg",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_blackbuck_cmd",
    "files": [
      "tb/tb_blackbuck_cmd.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=edges",
      "+test=ties",
      "+test=mixed"
    ]
  },
  "spec": "doc/function.rst",
  "model": "model/cmd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair8_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}