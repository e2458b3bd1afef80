{
  "top": "trn_partition",
  "files": [
    "rtl/common/trn_pkg.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/clock_gate.sv",
    "rtl/partition/trn_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6896, "target_ns": 0.6896}
  ],
  "reset": {"port": "core_srst_n", "active": "low", "sync": true},
  "bench": {
    "top": "trn_partition_tb",
    "files": ["tb/models/fakeram_256x64.sv", "tb/trn_partition_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/trn_partition.func.sdc"]},
  "goal": {"figure": "bench_partition_ui_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
