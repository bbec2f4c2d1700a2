{
  "top": "ecmp_resolver",
  "files": [
    "build/ecmp_resolver_eco/src/rtl/common/ecmp_clock_gate.v",
    "build/ecmp_resolver_eco/src/rtl/common/ecmp_regfile_128x64.v",
    "build/ecmp_resolver_eco/src/rtl/common/ecmp_reset_sync.v",
    "build/ecmp_resolver_eco/src/rtl/common/ecmp_sram_256x128.v",
    "build/ecmp_resolver_eco/src/rtl/common/ecmp_sram_256x32.v",
    "build/ecmp_resolver_eco/src/rtl/common/ecmp_sync2.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank_cache_state.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank_command.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank_fill.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank_input_queue.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank_lookup.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank_pmt.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank_reorder.v",
    "build/ecmp_resolver_eco/src/rtl/bank/ecmp_bank_waiters.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_resolver.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_apb_regs.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_axi_read_master.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_bank_port.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_bucket.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_command_core.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_distributor.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_fill_router.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_lane_input.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_merge.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_miss_stage.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_request_queue.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_result_queue.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_skid_buffer.v",
    "build/ecmp_resolver_eco/src/rtl/top/ecmp_start_timer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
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
    "top": "ecmp_tb",
    "files": [
      "build/ecmp_resolver_eco/src/tb/ecmp_ref_model.sv",
      "build/ecmp_resolver_eco/src/tb/ecmp_scoreboard.sv",
      "build/ecmp_resolver_eco/src/tb/ecmp_lane_driver.sv",
      "build/ecmp_resolver_eco/src/tb/ecmp_axi_memory.sv",
      "build/ecmp_resolver_eco/src/tb/ecmp_apb_master.sv",
      "build/ecmp_resolver_eco/src/tb/ecmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=pmt_full",
      "+test=reorder_full",
      "+test=axi_error",
      "+test=commands",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bad_size",
      "+test=order",
      "+test=fill_burst",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/ecmp_resolver_eco/src/tb/ecmp_ref_model.sv",
  "macros": [
    "ecmp_bank",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ecmp_resolver.sdc"
    ]
  },
  "goal": {
    "figure": "bench_results_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
