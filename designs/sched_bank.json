{
  "top": "sched_bank",
  "files": [
    "rtl/common/limoges_pkg.sv",
    "rtl/bank/bank_common_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/bank/sram_64x256.sv",
    "rtl/bank/bank_descriptor_array.sv",
    "rtl/bank/bank_write_buffer.sv",
    "rtl/bank/bank_link_input.sv",
    "rtl/bank/bank_request_search.sv",
    "rtl/bank/bank_insert_search.sv",
    "rtl/bank/bank_select.sv",
    "rtl/bank/bank_held_candidate.sv",
    "rtl/bank/bank_store_port.sv",
    "rtl/bank/bank_sublist_engine.sv",
    "rtl/bank/bank_maintenance.sv",
    "rtl/bank/bank_descriptor_commit.sv",
    "rtl/bank/bank_park_queue.sv",
    "rtl/bank/bank_up_link.sv",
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
    "top": "sched_bank_tb",
    "files": [
      "tests/bank/sched_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +then=tail_pair",
      "+test=phases +seed=2 +then=stream_merge",
      "+test=capacity +seed=3 +then=busy_idle",
      "+test=sublists +seed=4 +then=tail_merge",
      "+test=merges +seed=5 +then=split_run",
      "+test=eligibility +seed=6 +then=merge_release",
      "+test=positions +seed=7 +then=scrub",
      "+test=resets +seed=8",
      "+test=late +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=mixed +seed=10",
      "+test=starve +seed=11",
      "+test=mixed +seed=12 +then=tail_stream"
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