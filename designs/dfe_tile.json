{
  "top": "dfe_tile",
  "files": [
    "rtl/common/dfe_pkg.sv",
    "rtl/common/dfe_clock_gate.sv",
    "rtl/tile/dfe_tile_config.sv",
    "rtl/tile/dfe_slicer.sv",
    "rtl/tile/dfe_resolve.sv",
    "rtl/tile/dfe_seam.sv",
    "rtl/tile/dfe_decide.sv",
    "rtl/tile/dfe_branch.sv",
    "rtl/tile/dfe_llr.sv",
    "rtl/tile/dfe_sampler.sv",
    "rtl/tile/dfe_pair_select.sv",
    "rtl/tile/dfe_gather.sv",
    "rtl/tile/dfe_reestimator.sv",
    "rtl/tile/dfe_merge.sv",
    "rtl/tile/dfe_reestimation.sv",
    "rtl/tile/dfe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfe_tb",
    "files": [
      "rtl/common/dfe_sync.sv",
      "rtl/top/dfe_config_pkg.sv",
      "rtl/top/dfe_sram.sv",
      "rtl/top/dfe_hist.sv",
      "rtl/top/dfe_in_feeder.sv",
      "rtl/top/dfe_out_feeder.sv",
      "rtl/top/dfe_reset_ctrl.sv",
      "rtl/top/dfe_ring_node.sv",
      "rtl/top/dfe_lane_ctrl.sv",
      "rtl/top/dfe_top.sv",
      "tb/models/fakeram7_256x32.sv",
      "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
      "tb/dfe_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_lane[0].u_tile",
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config",
      "+test=refusal",
      "+test=seam",
      "+test=overflow",
      "+test=saturation",
      "+test=histogram", "+test=handshake"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dfe_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_tile/config.mk",
    "sdc": [
      "constraints/dfe_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
