{
  "top": "afq_link",
  "files": [
    "rtl/afq_pkg.sv",
    "rtl/afq_link_crc_pkg.sv",
    "rtl/afq_clock_gate.sv",
    "rtl/afq_sram_bank.sv",
    "rtl/afq_link_crc_fold.sv",
    "rtl/afq_link_crc_join.sv",
    "rtl/afq_link_queue.sv",
    "rtl/afq_link_rx.sv",
    "rtl/afq_link_tx.sv",
    "rtl/afq_link.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "afq_tb",
    "files": [
      "rtl/afq_sync.sv",
      "rtl/afq_reset_sync.sv",
      "rtl/afq_cfg_regs.sv",
      "rtl/afq_core_regs.sv",
      "rtl/afq_distributor.sv",
      "rtl/afq_fence_tracker.sv",
      "rtl/afq_hold_queue.sv",
      "rtl/afq_top.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/afq_tb_pkg.sv",
      "model/afq_ref_model.sv",
      "tb/afq_tb_scoreboard.sv",
      "tb/afq_tb_far_end.sv",
      "tb/afq_tb_fabric.sv",
      "tb/afq_tb_axi.sv",
      "tb/afq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload,large_far_limits",
      "+test=release_burst,release_gaps",
      "+test=latency,bad_headers_after_up,review_crc_after_reset",
      "+test=link_errors,replay_single,old_handshake_in_up",
      "+test=credit_one,init_echo,nak_nothing_unacked,review_init_header",
      "+test=full,tracker_refill",
      "+test=saturate,short_replay_timeout,review_timeout_below_count",
      "+test=same_peer,double_reset",
      "+test=both_resets_next_count,core_reset",
      "+test=cfg_reset,cfg_reset_epoch",
      "+test=registers,far_held",
      "+test=replay_stream,write_stream,lost_acks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/afq_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/afq_link.cfg.tcl",
    "sdc": [
      "constraints/afq_link_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nak_to_replay_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
