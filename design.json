{
  "top": "emc_top",
  "files": [
    "rtl/emc_pkg.sv",
    "rtl/emc_bank.sv",
    "rtl/emc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "emc_tb",
    "files": ["tb/emc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    {"name": "fakeram_256x128", "model": "tb/models/fakeram_256x128.v"},
    {"name": "fakeram_32x46", "model": "tb/models/fakeram_32x46.v"},
    {"name": "fakeram7_64x256", "model": "tb/models/fakeram7_64x256.v"}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/emc_top.func.sdc"]},
  "goal": {"figure": "bench_lookup_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
