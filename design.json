{
  "top": "papr",
  "files": [
    "rtl/papr_clock_gate.v",
    "rtl/papr_reset_sync.v",
    "rtl/papr_sram_grid.v",
    "rtl/papr_sram_spectrum.v",
    "rtl/papr_twiddle.v",
    "rtl/papr_butterfly.v",
    "rtl/papr_clip_table.v",
    "rtl/papr_clipper.v",
    "rtl/papr_projector.v",
    "rtl/papr_regfile.v",
    "rtl/papr_sequencer.v",
    "rtl/papr_cfg.v",
    "rtl/papr_in_stream.v",
    "rtl/papr_out_stream.v",
    "rtl/papr.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_cfg", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "papr_tb",
    "files": ["tb/papr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=iterations",
      "+test=grids_full",
      "+test=apply_set",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=ready_drops",
      "+test=threshold",
      "+test=random +seed=7",
      "+test=mask",
      "+test=saturation",
      "+test=stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/papr_model.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/papr/setup.tcl",
    "sdc": ["constraints/papr_func.sdc"]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
