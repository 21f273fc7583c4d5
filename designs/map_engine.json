{
  "top": "map_engine",
  "files": [
    "rtl/scv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_angle.sv",
    "rtl/cordic_step.sv",
    "rtl/geometry_registers.sv",
    "rtl/issue_control.sv",
    "rtl/map_engine.sv",
    "rtl/position_scale.sv",
    "rtl/ring_tracker.sv",
    "rtl/row_geometry.sv",
    "rtl/row_planner.sv",
    "rtl/row_queue.sv",
    "rtl/row_table.sv",
    "rtl/voxel_pipeline.sv",
    "rtl/voxel_queue.sv",
    "rtl/window_generator.sv"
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
    "top": "map_engine_tb",
    "files": [
      "tests/unit/map_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=named +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset +seed=1",
      "+test=tall +seed=1",
      "+test=slow +seed=1",
      "+test=slow +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scv_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/map_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
