{
  "top": "bru",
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
    "rtl/bru_bank_walk.sv",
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
    "rtl/bru_unmix.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bru_tb",
    "files": [
      "tb/bru_ref_model.sv",
      "tb/bru_stimulus.sv",
      "tb/bru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_throughput,read_back_to_back,record_takes_tomb,add_keeps_mark",
      "+test=latency,read_increment,read_axi_reset_sweep,record_takes_tomb_passed",
      "+test=late_join,read_delayed_r,read_reset_race",
      "+test=framing,read_clear,covered_add_snapshot_way,covered_add_replay,covered_add_normal",
      "+test=limits,read_axi_reset_fall",
      "+test=resets,axi_reset_release,read_axi_reset,read_core_reset",
      "+test=fields,read_counter_clear,reuse_record_takes_tomb",
      "+test=clear_stale_start,reset_clear_event,order_skips_tomb,order_takes_tomb,reuse_set_full",
      "+test=replay_tomb,replay_timing,read_sum",
      "+test=axi_reset_valids,seq_wrap,park_add_set_full,add_order_reuse,add_over_tomb,replay_load",
      "+test=replace_keep_id,covered_delete,start_serial,replay_fields,axi_reset_min,backpressure"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/bru_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "bru_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bru/config.mk",
    "sdc": [
      "constraints/bru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
