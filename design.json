{
  "top": "sharpen",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/control_regs.sv",
    "rtl/stream_in.sv",
    "rtl/line_store.sv",
    "rtl/column_filter.sv",
    "rtl/gradient_store.sv",
    "rtl/gradient_tensor.sv",
    "rtl/filter_bank.sv",
    "rtl/square_root_steps.sv",
    "rtl/reciprocal_steps.sv",
    "rtl/eigen.sv",
    "rtl/steer_blend.sv",
    "rtl/gain_output.sv",
    "rtl/pixel_path.sv",
    "rtl/sharpen.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "axi_clk", "period_ns": 16.666, "target_ns": 16.666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sharpen_tb",
    "files": ["tb/sharpen_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=flat_noise",
      "+test=bypass",
      "+test=extremes",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=errors",
      "+test=gaps",
      "+test=rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sharpen_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/sharpen_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
