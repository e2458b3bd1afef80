{
  "top": "trn_top",
  "files": [
    "rtl/common/trn_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sync_2ff.sv",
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
    "rtl/partition/trn_partition.sv",
    "rtl/top/cfg_decoder.sv",
    "rtl/top/cfg_fifo.sv",
    "rtl/top/cfg_framer.sv",
    "rtl/top/cmd_arbiter.sv",
    "rtl/top/link_hold.sv",
    "rtl/top/link_relay.sv",
    "rtl/top/repair_mapper.sv",
    "rtl/top/res_receiver.sv",
    "rtl/top/result_intake.sv",
    "rtl/top/train_seq.sv",
    "rtl/top/trn_top.sv",
    "rtl/top/width_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trn_top_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/top/trn_tb_pkg.sv",
      "tb/top/trn_case.sv",
      "tb/top/phy_model.sv",
      "tb/top/cfg_link_agent.sv",
      "tb/top/trn_top_checks.sv",
      "tb/trn_top_tb.sv"
    ],
    "inc": [
      "tb/top"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=cases +cases=search +registers +busy +link_resets +shared_reads +command_backlog",
      "+test=cases +cases=service +core_resets +reset_in_training +cut_marking",
      "+test=cases +cases=spare +verilator+rand+reset+2 +first_access"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/trn_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "trn_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/trn_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ui_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
