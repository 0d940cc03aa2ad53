{
  "top": "sched_bank",
  "files": [
    "rtl/common/limoges_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/bank/sram_64x256.sv",
    "rtl/bank/bank_descriptor_array.sv",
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
      "rtl/bank/bank_descriptor_array.sv",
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
      "+test=workload +seed=1",
      "+test=phases +seed=2",
      "+test=onebank +seed=3",
      "+test=full +seed=4",
      "+test=windows +seed=5",
      "+test=pairs +seed=6",
      "+test=duplicates +seed=7",
      "+test=resets +seed=8",
      "+test=reset_start +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=mixed +seed=10",
      "+test=edges +seed=11",
      "+test=full +seed=12 +spread"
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