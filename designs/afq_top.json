{
  "top": "afq_top",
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
    "rtl/afq_link.sv",
    "rtl/afq_sync.sv",
    "rtl/afq_reset_sync.sv",
    "rtl/afq_cfg_regs.sv",
    "rtl/afq_core_regs.sv",
    "rtl/afq_distributor.sv",
    "rtl/afq_fence_tracker.sv",
    "rtl/afq_hold_queue.sv",
    "rtl/afq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "afq_tb",
    "files": [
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
    "plusargs": [
      "+test=workload,hold_walk,large_far_limits",
      "+test=release_burst,release_gaps,written_off_every_entry,review_release_rate,review_late_write,review_queues_release_rate",
      "+test=latency,reset_fill,bad_headers_after_up,review_reset_inflight,review_crc_after_reset",
      "+test=link_errors,replay_single,old_handshake_in_up,review_replay_release",
      "+test=credit_one,init_echo,nak_nothing_unacked,review_nak_edges,review_init_header",
      "+test=full,tracker_refill,expiry_off,count_every_entry",
      "+test=saturate,held_flits,short_replay_timeout,review_timeout_change,review_timeout_below_count,review_timeout_release_run",
      "+test=same_peer,double_reset,review_ack_pool,review_expire_many,review_head_read_starved",
      "+test=both_resets_next_count,core_reset,review_reset_late_request,review_reset_fence",
      "+test=cfg_reset,cfg_reset_epoch,review_both_resets,review_both_epoch",
      "+test=registers,far_held,written_off_window,timeout_lowered_ports,review_dead_link",
      "+test=replay_stream,write_stream,lost_acks,timeout_off_boundary_ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/afq_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "afq_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/afq_top.cfg.tcl",
    "sdc": [
      "constraints/afq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
