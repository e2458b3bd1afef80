{
  "top": "trn_partition",
  "files": [
    "rtl/common/trn_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/partition/byte_timer.sv",
    "rtl/partition/counter_bank.sv",
    "rtl/partition/lane_checker.sv",
    "rtl/partition/part_ctrl.sv",
    "rtl/partition/pc_ctrl.sv",
    "rtl/partition/prbs_gen.sv",
    "rtl/partition/pre_counter.sv",
    "rtl/partition/repair_regs.sv",
    "rtl/partition/result_bank.sv",
    "rtl/partition/search_unit.sv",
    "rtl/partition/trn_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trn_partition_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/partition/part_bench_pkg.sv",
      "tb/partition/part_phy.sv",
      "tb/partition/part_cmd_driver.sv",
      "tb/partition/part_res_monitor.sv",
      "tb/partition/part_checks.sv",
      "tb/partition/part_bench.sv",
      "tb/trn_partition_tb.sv"
    ],
    "inc": [
      "tb/partition"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=counts",
      "+test=best_step",
      "+test=eyes",
      "+test=threshold",
      "+test=valid_low",
      "+test=retrain",
      "+test=saturation",
      "+test=sweep",
      "+test=loads",
      "+test=reset",
      "+test=spare"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/trn_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/trn_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_partition_ui_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
