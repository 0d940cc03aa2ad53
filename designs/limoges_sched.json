{
  "top": "limoges_sched",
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
    "rtl/bank/sched_bank.sv",
    "rtl/top/register_map_pkg.sv",
    "rtl/top/sram_256x128.sv",
    "rtl/top/flow_state.sv",
    "rtl/top/lowest_rank.sv",
    "rtl/top/release_map.sv",
    "rtl/top/enqueue_unit.sv",
    "rtl/top/dequeue_unit.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/counters.sv",
    "rtl/top/apb_front.sv",
    "rtl/top/apb_back.sv",
    "rtl/top/apb_unit.sv",
    "rtl/top/limoges_sched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "limoges_sched_tb",
    "files": [
      "tb/limoges_model.sv",
      "tb/limoges_sched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +then=shaped_rate",
      "+test=phases +seed=2",
      "+test=onebank +seed=3 +then=rising_stream",
      "+test=full +seed=4 +then=busy_idle",
      "+test=windows +seed=5",
      "+test=pairs +seed=6 +then=ceiling_stream",
      "+test=duplicates +seed=7 +then=onebank_shaped",
      "+test=resets +seed=8",
      "+test=reset_start +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=mixed +seed=10",
      "+test=edges +seed=11",
      "+test=crowd +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/limoges_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "sched_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/limoges_sched.func.sdc"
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