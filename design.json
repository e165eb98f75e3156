{
  "top": "fgs_top",
  "files": [
    "rtl/fgs_clock_gate.v",
    "rtl/fgs_clock_mux.v",
    "rtl/fgs_sync.v",
    "rtl/fgs_reset_sync.v",
    "rtl/fgs_sram_256x128.v",
    "rtl/fgs_sram_256x64.v",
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
    "rtl/fgs_grain.v",
    "rtl/top_testclk.v",
    "rtl/top_reset.v",
    "rtl/top_regport.v",
    "rtl/top_regs.v",
    "rtl/top_bounds.v",
    "rtl/top_gauss.v",
    "rtl/top_edge_slice.v",
    "rtl/top_edge_stage.v",
    "rtl/top_edge.v",
    "rtl/fgs_top.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "test_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fgs_top_tb",
    "files": ["tb/fgs_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=pictures",
      "+test=rebuild",
      "+test=stripes",
      "+test=admission",
      "+test=regs",
      "+test=build_time",
      "+test=commit_race",
      "+test=resets",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=testclk"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fgs_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fgs_grain"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/fgs_top_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
