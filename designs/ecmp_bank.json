{
  "top": "ecmp_bank",
  "files": [
    "rtl/common/ecmp_clock_gate.v",
    "rtl/common/ecmp_regfile_128x64.v",
    "rtl/common/ecmp_reset_sync.v",
    "rtl/common/ecmp_sram_256x128.v",
    "rtl/common/ecmp_sram_256x32.v",
    "rtl/common/ecmp_sync2.v",
    "rtl/bank/ecmp_bank.v",
    "rtl/bank/ecmp_bank_cache_state.v",
    "rtl/bank/ecmp_bank_command.v",
    "rtl/bank/ecmp_bank_fill.v",
    "rtl/bank/ecmp_bank_input_queue.v",
    "rtl/bank/ecmp_bank_lookup.v",
    "rtl/bank/ecmp_bank_pmt.v",
    "rtl/bank/ecmp_bank_reorder.v",
    "rtl/bank/ecmp_bank_waiters.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "ecmp_tb",
    "files": [
      "rtl/top/ecmp_resolver.v",
      "rtl/top/ecmp_apb_regs.v",
      "rtl/top/ecmp_axi_read_master.v",
      "rtl/top/ecmp_bank_port.v",
      "rtl/top/ecmp_bucket.v",
      "rtl/top/ecmp_command_core.v",
      "rtl/top/ecmp_distributor.v",
      "rtl/top/ecmp_fill_router.v",
      "rtl/top/ecmp_lane_input.v",
      "rtl/top/ecmp_merge.v",
      "rtl/top/ecmp_miss_stage.v",
      "rtl/top/ecmp_request_queue.v",
      "rtl/top/ecmp_result_queue.v",
      "rtl/top/ecmp_skid_buffer.v",
      "rtl/top/ecmp_start_timer.v",
      "tb/ecmp_ref_model.sv",
      "tb/ecmp_scoreboard.sv",
      "tb/ecmp_lane_driver.sv",
      "tb/ecmp_axi_memory.sv",
      "tb/ecmp_apb_master.sv",
      "tb/ecmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
  "model": "tb/ecmp_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ecmp_bank.sdc"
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