{
  "top": "bfc_top",
  "files": ["rtl/common/*.sv", "rtl/top/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "cfg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "bfc_tb",
    "files": ["tb/bfc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 17,
    "plusargs": [
      "+test=workload",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=srs_reset",
      "+test=regs",
      "+test=egress_hold",
      "+test=short_group_muted",
      "+test=strobe_cases",
      "+test=srs_overlap",
      "+test=srs_restart",
      "+test=muted_symbol0",
      "+test=start_while_gated"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gs.py",
  "macros": [
    {"name": "fakeram_256x128", "model": ["rtl/models/fakeram_256x128.sv"]},
    {"name": "fakeram7_64x256", "model": ["rtl/models/fakeram7_64x256.sv"]},
    {"name": "bfc_part", "files": ["rtl/part/*.sv"], "design": "designs/bfc_part.json"}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["flow/constraints/bfc_top.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
