{
  "top": "cabinet_rcu",
  "files": [
    "build/b0/rtl/rcu_pkg.sv",
    "build/b0/rtl/rcu_clock_gate.sv",
    "build/b0/rtl/rcu_lane_mem.sv",
    "build/b0/rtl/rcu_slice_port.sv",
    "build/b0/rtl/rcu_slice_bank.sv",
    "build/b0/rtl/rcu_slice_valid.sv",
    "build/b0/rtl/rcu_slice_stage.sv",
    "build/b0/rtl/rcu_slice.sv",
    "build/b0/rtl/rcu_sync.sv",
    "build/b0/rtl/rcu_reset_sync.sv",
    "build/b0/rtl/rcu_apb.sv",
    "build/b0/rtl/rcu_core_regs.sv",
    "build/b0/rtl/rcu_spill_mem.sv",
    "build/b0/rtl/rcu_spill.sv",
    "build/b0/rtl/rcu_ret_input.sv",
    "build/b0/rtl/rcu_free_list.sv",
    "build/b0/rtl/rcu_line_table.sv",
    "build/b0/rtl/rcu_victim.sv",
    "build/b0/rtl/rcu_eco_gate.sv",
    "build/b0/rtl/rcu_alloc.sv",
    "build/b0/rtl/rcu_dispatch.sv",
    "build/b0/rtl/rcu_sched.sv",
    "build/b0/rtl/rcu_wb_out.sv",
    "build/b0/rtl/rcu_credit.sv",
    "build/b0/rtl/cabinet_rcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cabinet_rcu_tb",
    "files": [
      "model/rcu_ref.sv",
      "tb/cabinet_rcu_tb.sv"
    ],
    "inc": [],
    "defines": [
      "B0_RULE"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_lanes +seed=2",
      "+test=evict +seed=3",
      "+test=wb_stall +seed=4",
      "+test=same_query +seed=5",
      "+test=bank_conflict +seed=6",
      "+test=apb +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=reset_apb_access +seed=10",
      "+test=starve +seed=11",
      "+test=second_lines +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rcu_ref.sv",
  "macros": [
    "rcu_slice",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cabinet_rcu/config.mk",
    "sdc": [
      "flow/cabinet_rcu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
