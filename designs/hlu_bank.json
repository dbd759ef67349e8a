{
  "top": "hlu_bank",
  "files": ["rtl/hlu_pkg.sv", "rtl/hlu_hash_pkg.sv", "rtl/hlu_icg.sv", "rtl/hlu_sram.sv", "rtl/hlu_tid_match.sv", "rtl/hlu_tuple_match.sv", "rtl/hlu_way_match.sv", "rtl/hlu_bank.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hlu_tb",
    "files": ["tb/models/fakeram_256x128.sv", "tb/hlu_ref_model.sv", "tb/hlu_tb.sv"],
    "inc": [],
    "instance": "dut.gen_bank[0].u_bank",
    "seconds": 40,
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hlu_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/hlu_bank/config.mk", "sdc": ["flow/sdc/hlu_bank.func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
