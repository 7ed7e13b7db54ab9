{
  "top": "aaf",
  "files": [
    "rtl/aaf_sync.sv",
    "rtl/aaf_reset_sync.sv",
    "rtl/aaf_clock_gate.sv",
    "rtl/aaf_sram_256x256.sv",
    "rtl/aaf_sram_64x28.sv",
    "rtl/aaf_sram_256x32.sv",
    "rtl/aaf_pixel_in.sv",
    "rtl/aaf_config.sv",
    "rtl/aaf_sequencer.sv",
    "rtl/aaf_line_store.sv",
    "rtl/aaf_map_in.sv",
    "rtl/aaf_async_fifo.sv",
    "rtl/aaf_map_store.sv",
    "rtl/aaf_map_interp.sv",
    "rtl/aaf_kernel_tap.sv",
    "rtl/aaf_reciprocal.sv",
    "rtl/aaf_coef_gen.sv",
    "rtl/aaf_vertical.sv",
    "rtl/aaf_horizontal.sv",
    "rtl/aaf_normalize.sv",
    "rtl/aaf_pixel_out.sv",
    "rtl/aaf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "map_clk",
      "period_ns": 1.364,
      "target_ns": 1.364
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "map_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aaf_tb",
    "files": [
      "tb/aaf_ref_pkg.sv",
      "tb/aaf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=lines",
      "+test=geometry",
      "+test=factors",
      "+test=maps",
      "+test=core_reset",
      "+test=map_reset",
      "+test=gaps",
      "+test=config",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aaf_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x28",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aaf_func.sdc"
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
