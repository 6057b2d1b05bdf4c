{
  "top": "bru_bank",
  "files": [
    "rtl/bru_pkg.sv",
    "rtl/bru_clock_gate.sv",
    "rtl/bru_sync.sv",
    "rtl/bru_sram_256x128.sv",
    "rtl/bru_sram_256x64.sv",
    "rtl/bru_bank.sv",
    "rtl/bru_bank_chain.sv",
    "rtl/bru_bank_control.sv",
    "rtl/bru_bank_first.sv",
    "rtl/bru_bank_free.sv",
    "rtl/bru_bank_issue.sv",
    "rtl/bru_bank_pending.sv",
    "rtl/bru_bank_probe.sv",
    "rtl/bru_bank_request.sv",
    "rtl/bru_bank_return.sv",
    "rtl/bru_bank_table.sv",
    "rtl/bru_bank_update.sv",
    "rtl/bru_bank_walk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bru_tb",
    "files": [
      "rtl/bru_pkg.sv",
      "rtl/bru_clock_gate.sv",
      "rtl/bru_sync.sv",
      "rtl/bru_sram_256x128.sv",
      "rtl/bru_sram_256x64.sv",
      "rtl/bru.sv",
      "rtl/bru_axi_slave.sv",
      "rtl/bru_clocks.sv",
      "rtl/bru_foot_decode.sv",
      "rtl/bru_foot_input.sv",
      "rtl/bru_foot_launch.sv",
      "rtl/bru_foot_status.sv",
      "rtl/bru_head.sv",
      "rtl/bru_head_fifo.sv",
      "rtl/bru_head_merge.sv",
      "rtl/bru_mix.sv",
      "rtl/bru_unmix.sv",
      "tb/bru_ref_model.sv",
      "tb/bru_stimulus.sv",
      "tb/bru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_throughput,reuse_record_takes_tomb",
      "+test=late_join,record_takes_tomb,add_keeps_mark",
      "+test=replay_load",
      "+test=limits",
      "+test=resets,record_takes_tomb_passed",
      "+test=backpressure",
      "+test=fields,covered_add_snapshot_way,covered_add_replay,covered_add_normal",
      "+test=reset_clear_event,order_skips_tomb,order_takes_tomb,reuse_set_full",
      "+test=replay_tomb,replay_timing",
      "+test=seq_wrap,park_add_set_full,add_order_reuse,add_over_tomb,latency",
      "+test=replace_keep_id,covered_delete,replay_fields,framing"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0"
  },
  "spec": "doc/spec.rst",
  "model": "tb/bru_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bru_bank/config.mk",
    "sdc": [
      "constraints/bru_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
