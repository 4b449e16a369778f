{
  "top": "trb_distributor",
  "files": [
    "rtl/trb_pkg.sv",
    "rtl/trb_clock_gate.sv",
    "rtl/trb_select_plane.sv",
    "rtl/trb_select_net.sv",
    "rtl/trb_distributor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trb_tb",
    "files": [
      "rtl/trb_sram_2p.sv",
      "rtl/trb_block_buffer.sv",
      "rtl/trb_ramp_gen.sv",
      "rtl/trb_rotator.sv",
      "rtl/trb_band_edge.sv",
      "rtl/trb_lane.sv",
      "rtl/trb_sync2.sv",
      "rtl/trb_reset_sync.sv",
      "rtl/trb_loop_filter.sv",
      "rtl/trb_output_stage.sv",
      "rtl/trb_apb_bridge.sv",
      "rtl/trb_regs.sv",
      "rtl/trb_top.sv",
      "tb/trb_model_pkg.sv",
      "tb/trb_bench_pkg.sv",
      "tb/trb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_distributor",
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
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/distributor/settings.tcl",
    "sdc": [
      "constraints/distributor/flow.sdc"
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
