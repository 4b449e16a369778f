{
  "top": "trb_top",
  "files": [
    "rtl/trb_pkg.sv",
    "rtl/trb_clock_gate.sv",
    "rtl/trb_sram_2p.sv",
    "rtl/trb_block_buffer.sv",
    "rtl/trb_ramp_gen.sv",
    "rtl/trb_rotator.sv",
    "rtl/trb_band_edge.sv",
    "rtl/trb_lane.sv",
    "rtl/trb_select_plane.sv",
    "rtl/trb_select_net.sv",
    "rtl/trb_distributor.sv",
    "rtl/trb_sync2.sv",
    "rtl/trb_reset_sync.sv",
    "rtl/trb_loop_filter.sv",
    "rtl/trb_output_stage.sv",
    "rtl/trb_apb_bridge.sv",
    "rtl/trb_regs.sv",
    "rtl/trb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trb_tb",
    "files": [
      "tb/trb_model_pkg.sv",
      "tb/trb_bench_pkg.sv",
      "tb/trb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=timing",
      "+test=grid",
      "+test=frames",
      "+test=saturation",
      "+test=commit",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=reset_apb",
      "+test=random",
      "+test=lost"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trb_model.py",
  "macros": [
    "trb_lane",
    "trb_distributor",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/top/flow.sdc"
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
