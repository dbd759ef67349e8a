{
  "top": "hlu",
  "files": [
    "rtl/hlu_pkg.sv",
    "rtl/hlu_hash_pkg.sv",
    "rtl/hlu_apb_regs.sv",
    "rtl/hlu_bank.sv",
    "rtl/hlu_bank_arbiter.sv",
    "rtl/hlu_bank_candidates.sv",
    "rtl/hlu_bank_parity.sv",
    "rtl/hlu_bank_way_select.sv",
    "rtl/hlu_bank_write.sv",
    "rtl/hlu_batch_fifo.sv",
    "rtl/hlu_cfg_copy.sv",
    "rtl/hlu_control.sv",
    "rtl/hlu_core_cfg.sv",
    "rtl/hlu_counter_read.sv",
    "rtl/hlu_counters.sv",
    "rtl/hlu_gather.sv",
    "rtl/hlu_icg.sv",
    "rtl/hlu_key_bcast.sv",
    "rtl/hlu_lane_assemble.sv",
    "rtl/hlu_lane_front.sv",
    "rtl/hlu_lane_queue.sv",
    "rtl/hlu_lookup_core.sv",
    "rtl/hlu_pair_feed.sv",
    "rtl/hlu_reset_seen.sv",
    "rtl/hlu_reset_tree.sv",
    "rtl/hlu_resp_regs.sv",
    "rtl/hlu_result_fifo.sv",
    "rtl/hlu_result_path.sv",
    "rtl/hlu_rst_sync.sv",
    "rtl/hlu_sram.sv",
    "rtl/hlu_sweep.sv",
    "rtl/hlu_sync.sv",
    "rtl/hlu_tid_match.sv",
    "rtl/hlu_tuple_match.sv",
    "rtl/hlu_update_port.sv",
    "rtl/hlu_way_match.sv",
    "rtl/hlu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hlu_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/hlu_ref_model.sv",
      "tb/hlu_tb_keys.sv",
      "tb/hlu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=lookup",
      "+test=workload",
      "+test=conflict",
      "+test=update",
      "+test=backpressure",
      "+test=lanes",
      "+test=parity",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both,scan_shift",
      "+test=latency"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/hlu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "hlu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hlu/config.mk",
    "sdc": [
      "flow/sdc/hlu.func.sdc"
    ]
  },
  "goal": {
    "figure": "batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
