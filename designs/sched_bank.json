{
  "top": "sched_bank",
  "files": [
    "rtl/common/limoges_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/bank/sram_64x256.sv",
    "rtl/bank/bank_write_buffer.sv",
    "rtl/bank/sched_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "limoges_sched_tb",
    "files": [
      "rtl/common/limoges_pkg.sv",
      "rtl/common/clock_gate.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/bit_sync.sv",
      "rtl/common/reset_sync.sv",
      "rtl/bank/sram_64x256.sv",
      "rtl/bank/bank_write_buffer.sv",
      "rtl/bank/sched_bank.sv",
      "rtl/top/register_map_pkg.sv",
      "rtl/top/sram_256x128.sv",
      "rtl/top/flow_state.sv",
      "rtl/top/lowest_rank.sv",
      "rtl/top/enqueue_unit.sv",
      "rtl/top/dequeue_unit.sv",
      "rtl/top/event_counter.sv",
      "rtl/top/counters.sv",
      "rtl/top/apb_front.sv",
      "rtl/top/apb_back.sv",
      "rtl/top/apb_unit.sv",
      "rtl/top/limoges_sched.sv",
      "tb/limoges_model.sv",
      "tb/limoges_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=one_bank",
      "+test=full",
      "+test=windows",
      "+test=pairs",
      "+test=duplicates",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/limoges_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sched_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}