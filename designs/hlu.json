{
  "top": "hlu",
  "files": ["rtl/hlu_pkg.sv", "rtl/hlu_hash_pkg.sv", "rtl/hlu_*.sv", "rtl/hlu.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hlu_tb",
    "files": ["tb/models/fakeram_256x128.sv", "tb/hlu_ref_model.sv", "tb/hlu_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hlu_ref_model.sv",
  "macros": ["fakeram_256x128", "hlu_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/hlu/config.mk", "sdc": ["flow/sdc/hlu.func.sdc"]},
  "goal": {"figure": "batch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
