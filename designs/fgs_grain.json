{
  "top": "fgs_grain",
  "files": [
    "rtl/fgs_clock_gate.v",
    "rtl/fgs_sram_256x128.v",
    "rtl/grain_in.v",
    "rtl/grain_params.v",
    "rtl/grain_lookup.v",
    "rtl/grain_offset.v",
    "rtl/grain_gen_cosine.v",
    "rtl/grain_gen_lane.v",
    "rtl/grain_gen_fetch.v",
    "rtl/grain_gen_pack.v",
    "rtl/grain_gen.v",
    "rtl/grain_blend_lane.v",
    "rtl/grain_blend.v",
    "rtl/grain_ctrl.v",
    "rtl/fgs_grain.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fgs_grain_tb",
    "files": ["tb/fgs_grain_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=full +case=grain",
      "+test=backpressure +seed=1 +case=grain",
      "+test=full +case=grain_sets_a",
      "+test=backpressure +seed=2 +case=grain_sets_b"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fgs_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/fgs_grain_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
