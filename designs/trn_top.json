{
  "top": "trn_top",
  "files": [
    "rtl/common/trn_pkg.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/partition/trn_partition.sv",
    "rtl/top/trn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.6896, "target_ns": 0.6896},
    {"port": "cfg_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "trn_top_tb",
    "files": ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/trn_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/trn_top.func.sdc"]},
  "goal": {"figure": "bench_ui_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
