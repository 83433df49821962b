{
  "top": "emc_bank",
  "files": [
    "rtl/emc_pkg.sv",
    "rtl/emc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "emc_tb",
    "instance": "dut.u_bank_0",
    "files": ["rtl/emc_top.sv", "tb/emc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/partition.rst",
  "model": null,
  "macros": [
    {"name": "fakeram_256x128", "model": "tb/models/fakeram_256x128.v"},
    {"name": "fakeram_32x46", "model": "tb/models/fakeram_32x46.v"},
    {"name": "fakeram7_64x256", "model": "tb/models/fakeram7_64x256.v"}
  ],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/emc_bank.func.sdc"]},
  "goal": {"figure": "bench_lookup_row_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
