{
  "top": "plane_part",
  "files": [
    "rtl/scv_pkg.sv",
    "rtl/azimuth_filter.sv",
    "rtl/clock_gate.sv",
    "rtl/plane_part.sv",
    "rtl/range_filter.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/window_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scan_converter_tb",
    "files": [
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
      "rtl/pll_control.sv",
      "rtl/position_scale.sv",
      "rtl/refill_control.sv",
      "rtl/reset_sync.sv",
      "rtl/ring_tracker.sv",
      "rtl/row_geometry.sv",
      "rtl/row_planner.sv",
      "rtl/row_queue.sv",
      "rtl/row_table.sv",
      "rtl/scan_converter.sv",
      "rtl/stream_front.sv",
      "rtl/sync_bit.sv",
      "rtl/voxel_pipeline.sv",
      "rtl/voxel_port.sv",
      "rtl/voxel_queue.sv",
      "rtl/window_generator.sv",
      "tb/scan_converter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=steady",
      "+test=backpressure +seed=1",
      "+test=config",
      "+test=malformed",
      "+test=edges",
      "+test=bypass",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=soak +seed=2",
      "+test=soak +seed=3"
    ],
    "instance": "dut.u_plane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/scv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/plane_part.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
