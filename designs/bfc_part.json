{
  "top": "bfc_part",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bfc_tb",
    "files": ["rtl/top/*.sv", "tb/bfc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/partition.rst",
  "model": "model/gs.py",
  "macros": [
    {"name": "fakeram_256x128", "model": ["rtl/models/fakeram_256x128.sv"]},
    {"name": "fakeram7_64x256", "model": ["rtl/models/fakeram7_64x256.sv"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/bfc_part/config.mk", "sdc": ["flow/constraints/bfc_part.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
