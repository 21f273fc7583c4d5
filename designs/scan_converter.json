{
  "top": "scan_converter",
  "files": [
    "rtl/scv_pkg.sv",
    "rtl/azimuth_filter.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_switch.sv",
    "rtl/cordic_angle.sv",
    "rtl/cordic_step.sv",
    "rtl/elevation_combine.sv",
    "rtl/geometry_registers.sv",
    "rtl/geometry_store.sv",
    "rtl/input_fifo.sv",
    "rtl/issue_control.sv",
    "rtl/map_engine.sv",
    "rtl/packet_parser.sv",
    "rtl/plane_part.sv",
    "rtl/pll_control.sv",
    "rtl/position_scale.sv",
    "rtl/range_filter.sv",
    "rtl/refill_control.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_tracker.sv",
    "rtl/row_geometry.sv",
    "rtl/row_planner.sv",
    "rtl/row_queue.sv",
    "rtl/row_table.sv",
    "rtl/scan_converter.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/stream_front.sv",
    "rtl/sync_bit.sv",
    "rtl/voxel_pipeline.sv",
    "rtl/voxel_port.sv",
    "rtl/voxel_queue.sv",
    "rtl/window_generator.sv",
    "rtl/window_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "s_axis_aclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axis_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scan_converter_tb",
    "files": [
      "tb/scan_converter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steady,status_set,status_idle,status_behind,status_length",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=malformed,status_volume",
      "+test=edges,port_fill",
      "+test=bypass",
      "+test=reset_core,status_reset",
      "+test=reset_fabric,status_same_cycle,status_lost,status_slot",
      "+test=reset_min",
      "+test=soak +seed=2",
      "+test=soak +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scv_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "imaging_pll",
    "plane_part",
    "map_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scan_converter.sdc"
    ]
  },
  "goal": {
    "figure": "bench_voxels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
