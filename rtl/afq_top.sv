// Jointer-AFQ endpoint: four link partitions, the distributor, the fence tracker, the hold queue and the registers.
module afq_top
  import afq_pkg::*;
#(
  parameter int FENCE_ENTRIES = 48
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  output logic         link0_tx_valid,
  output logic [127:0] link0_tx_flit,
  output logic [75:0]  link0_tx_hdr,
  output logic [31:0]  link0_tx_crc,
  input  logic         link0_rx_valid,
  input  logic [127:0] link0_rx_flit,
  input  logic [75:0]  link0_rx_hdr,
  input  logic [31:0]  link0_rx_crc,
  output logic         link1_tx_valid,
  output logic [127:0] link1_tx_flit,
  output logic [75:0]  link1_tx_hdr,
  output logic [31:0]  link1_tx_crc,
  input  logic         link1_rx_valid,
  input  logic [127:0] link1_rx_flit,
  input  logic [75:0]  link1_rx_hdr,
  input  logic [31:0]  link1_rx_crc,
  output logic         link2_tx_valid,
  output logic [127:0] link2_tx_flit,
  output logic [75:0]  link2_tx_hdr,
  output logic [31:0]  link2_tx_crc,
  input  logic         link2_rx_valid,
  input  logic [127:0] link2_rx_flit,
  input  logic [75:0]  link2_rx_hdr,
  input  logic [31:0]  link2_rx_crc,
  output logic         link3_tx_valid,
  output logic [127:0] link3_tx_flit,
  output logic [75:0]  link3_tx_hdr,
  output logic [31:0]  link3_tx_crc,
  input  logic         link3_rx_valid,
  input  logic [127:0] link3_rx_flit,
  input  logic [75:0]  link3_rx_hdr,
  input  logic [31:0]  link3_rx_crc,
  input  logic         fab_req0_valid,
  input  logic [127:0] fab_req0_flit,
  output logic [3:0]   fab_req0_ready,
  output logic         fab_rx0_valid,
  output logic [127:0] fab_rx0_flit,
  input  logic [3:0]   fab_rx0_credit,
  input  logic         fab_req1_valid,
  input  logic [127:0] fab_req1_flit,
  output logic [3:0]   fab_req1_ready,
  output logic         fab_rx1_valid,
  output logic [127:0] fab_rx1_flit,
  input  logic [3:0]   fab_rx1_credit,
  input  logic         fab_req2_valid,
  input  logic [127:0] fab_req2_flit,
  output logic [3:0]   fab_req2_ready,
  output logic         fab_rx2_valid,
  output logic [127:0] fab_rx2_flit,
  input  logic [3:0]   fab_rx2_credit,
  input  logic         fab_req3_valid,
  input  logic [127:0] fab_req3_flit,
  output logic [3:0]   fab_req3_ready,
  output logic         fab_rx3_valid,
  output logic [127:0] fab_rx3_flit,
  input  logic [3:0]   fab_rx3_credit,
  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp
);

  // CORE RESET
  // core_rst_n is also synchronised into cfg_clk, where the register block counts the reset
  // and flips EPOCH. The core leaves reset only after that copy has seen the port high
  // again, so EPOCH has flipped before the core takes it. The three pipeline stages after the
  // synchroniser make the units clear one core cycle after the register block has sampled
  // their occupancies. The lanes' ready is taken from the synchroniser's output itself, which
  // flops core_rst_n directly on assertion, so that path has one flop to settle instead of two.
  logic       core_rst_sync_n;
  logic       core_run_cfg;
  logic       core_rst_stage0_n;
  logic       core_rst_stage1_n;
  logic [7:0] core_rst_unit_n;      // links 0 to 3, distributor, tracker, queue, registers

  afq_reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (core_rst_sync_n)
  );

  afq_sync u_core_run_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_run_cfg)
  );

  always_ff @(posedge core_clk) begin
    core_rst_stage0_n <= core_rst_sync_n && core_run_cfg;
    core_rst_stage1_n <= core_rst_stage0_n;
    core_rst_unit_n <= {8{core_rst_stage1_n}};
  end

  // REGISTER RESET
  logic cfg_rst_sync_n;
  logic cfg_rst_stage_n;
  logic cfg_rst_unit_n;

  afq_reset_sync u_cfg_rst_sync (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .rst_sync_n  (cfg_rst_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_rst_stage_n <= cfg_rst_sync_n;
    cfg_rst_unit_n <= cfg_rst_stage_n;
  end

  // LINK SIGNALS
  logic [3:0]             tx_in_valid;
  logic [511:0]           tx_in_flit;
  logic [63:0]            tx_credit;
  logic [3:0]             tx_replay_busy;
  logic [3:0]             rx_out_valid;
  logic [511:0]           rx_out_flit;
  logic [7:0]             rx_ack_valid;
  logic [63:0]            rx_ack_tag;
  logic [15:0]            rx_credit_return;
  logic [3:0]             stat_link_up;
  logic [39:0]            stat_unacked;
  logic [3:0]             stat_crc_error;
  logic [3:0]             stat_nak_sent;
  logic [3:0]             stat_replay_nak;
  logic [3:0]             stat_replay_timeout;
  logic [4*RX_SIZE_W-1:0] rx_size;
  logic [TIMEOUT_W-1:0]   replay_timeout;
  logic                   epoch_core;
  logic [1:0]             session_base_core;

  afq_link u_link0 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_unit_n[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .link_tx_valid       (link0_tx_valid),
    .link_tx_flit        (link0_tx_flit),
    .link_tx_hdr         (link0_tx_hdr),
    .link_tx_crc         (link0_tx_crc),
    .link_rx_valid       (link0_rx_valid),
    .link_rx_flit        (link0_rx_flit),
    .link_rx_hdr         (link0_rx_hdr),
    .link_rx_crc         (link0_rx_crc),
    .tx_in_valid         (tx_in_valid[0]),
    .tx_in_flit          (tx_in_flit[127:0]),
    .tx_credit           (tx_credit[15:0]),
    .tx_replay_busy      (tx_replay_busy[0]),
    .rx_out_valid        (rx_out_valid[0]),
    .rx_out_flit         (rx_out_flit[127:0]),
    .rx_ack_valid        (rx_ack_valid[1:0]),
    .rx_ack_tag          (rx_ack_tag[15:0]),
    .rx_credit_return    (rx_credit_return[3:0]),
    .cfg_rx_size         (rx_size),
    .cfg_timeout         (replay_timeout),
    .cfg_session         ({epoch_core, session_base_core}),
    .stat_link_up        (stat_link_up[0]),
    .stat_unacked        (stat_unacked[9:0]),
    .stat_crc_error      (stat_crc_error[0]),
    .stat_nak_sent       (stat_nak_sent[0]),
    .stat_replay_nak     (stat_replay_nak[0]),
    .stat_replay_timeout (stat_replay_timeout[0])
  );

  afq_link u_link1 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_unit_n[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .link_tx_valid       (link1_tx_valid),
    .link_tx_flit        (link1_tx_flit),
    .link_tx_hdr         (link1_tx_hdr),
    .link_tx_crc         (link1_tx_crc),
    .link_rx_valid       (link1_rx_valid),
    .link_rx_flit        (link1_rx_flit),
    .link_rx_hdr         (link1_rx_hdr),
    .link_rx_crc         (link1_rx_crc),
    .tx_in_valid         (tx_in_valid[1]),
    .tx_in_flit          (tx_in_flit[255:128]),
    .tx_credit           (tx_credit[31:16]),
    .tx_replay_busy      (tx_replay_busy[1]),
    .rx_out_valid        (rx_out_valid[1]),
    .rx_out_flit         (rx_out_flit[255:128]),
    .rx_ack_valid        (rx_ack_valid[3:2]),
    .rx_ack_tag          (rx_ack_tag[31:16]),
    .rx_credit_return    (rx_credit_return[7:4]),
    .cfg_rx_size         (rx_size),
    .cfg_timeout         (replay_timeout),
    .cfg_session         ({epoch_core, session_base_core}),
    .stat_link_up        (stat_link_up[1]),
    .stat_unacked        (stat_unacked[19:10]),
    .stat_crc_error      (stat_crc_error[1]),
    .stat_nak_sent       (stat_nak_sent[1]),
    .stat_replay_nak     (stat_replay_nak[1]),
    .stat_replay_timeout (stat_replay_timeout[1])
  );

  afq_link u_link2 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_unit_n[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .link_tx_valid       (link2_tx_valid),
    .link_tx_flit        (link2_tx_flit),
    .link_tx_hdr         (link2_tx_hdr),
    .link_tx_crc         (link2_tx_crc),
    .link_rx_valid       (link2_rx_valid),
    .link_rx_flit        (link2_rx_flit),
    .link_rx_hdr         (link2_rx_hdr),
    .link_rx_crc         (link2_rx_crc),
    .tx_in_valid         (tx_in_valid[2]),
    .tx_in_flit          (tx_in_flit[383:256]),
    .tx_credit           (tx_credit[47:32]),
    .tx_replay_busy      (tx_replay_busy[2]),
    .rx_out_valid        (rx_out_valid[2]),
    .rx_out_flit         (rx_out_flit[383:256]),
    .rx_ack_valid        (rx_ack_valid[5:4]),
    .rx_ack_tag          (rx_ack_tag[47:32]),
    .rx_credit_return    (rx_credit_return[11:8]),
    .cfg_rx_size         (rx_size),
    .cfg_timeout         (replay_timeout),
    .cfg_session         ({epoch_core, session_base_core}),
    .stat_link_up        (stat_link_up[2]),
    .stat_unacked        (stat_unacked[29:20]),
    .stat_crc_error      (stat_crc_error[2]),
    .stat_nak_sent       (stat_nak_sent[2]),
    .stat_replay_nak     (stat_replay_nak[2]),
    .stat_replay_timeout (stat_replay_timeout[2])
  );

  afq_link u_link3 (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_unit_n[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .link_tx_valid       (link3_tx_valid),
    .link_tx_flit        (link3_tx_flit),
    .link_tx_hdr         (link3_tx_hdr),
    .link_tx_crc         (link3_tx_crc),
    .link_rx_valid       (link3_rx_valid),
    .link_rx_flit        (link3_rx_flit),
    .link_rx_hdr         (link3_rx_hdr),
    .link_rx_crc         (link3_rx_crc),
    .tx_in_valid         (tx_in_valid[3]),
    .tx_in_flit          (tx_in_flit[511:384]),
    .tx_credit           (tx_credit[63:48]),
    .tx_replay_busy      (tx_replay_busy[3]),
    .rx_out_valid        (rx_out_valid[3]),
    .rx_out_flit         (rx_out_flit[511:384]),
    .rx_ack_valid        (rx_ack_valid[7:6]),
    .rx_ack_tag          (rx_ack_tag[63:48]),
    .rx_credit_return    (rx_credit_return[15:12]),
    .cfg_rx_size         (rx_size),
    .cfg_timeout         (replay_timeout),
    .cfg_session         ({epoch_core, session_base_core}),
    .stat_link_up        (stat_link_up[3]),
    .stat_unacked        (stat_unacked[39:30]),
    .stat_crc_error      (stat_crc_error[3]),
    .stat_nak_sent       (stat_nak_sent[3]),
    .stat_replay_nak     (stat_replay_nak[3]),
    .stat_replay_timeout (stat_replay_timeout[3])
  );

  // The top's own chains are stitched after synthesis.
  logic unused_scan_in;

  assign scan_out[19:16] = 4'd0;
  assign unused_scan_in = ^scan_in[19:16];

  // DISTRIBUTOR
  logic [3:0]   lk_valid;
  logic [39:0]  lk_peer;
  logic [27:0]  lk_entry;
  logic [3:0]   lk_fenced;
  logic         wr_room;
  logic         wr_hold;
  logic         atomic_hold;
  logic         enq_valid;
  logic [127:0] enq_flit;
  logic         enq_fenced;
  logic         enq_room;
  logic [3:0]   rel_link_ok;
  logic         rel_pick_valid;
  logic [1:0]   rel_pick_link;
  logic         rel_valid;
  logic [127:0] rel_flit;
  logic [3:0]   unsent_flits;

  afq_distributor u_dist (
    .clk              (core_clk),
    .rst_n            (core_rst_unit_n[4]),
    .rst_early_n      (core_rst_sync_n),
    .test_en          (scan_en),
    .epoch            (epoch_core),
    .fab_req_valid    ({fab_req3_valid, fab_req2_valid, fab_req1_valid, fab_req0_valid}),
    .fab_req_flit     ({fab_req3_flit, fab_req2_flit, fab_req1_flit, fab_req0_flit}),
    .fab_req_ready    ({fab_req3_ready, fab_req2_ready, fab_req1_ready, fab_req0_ready}),
    .fab_rx_valid     ({fab_rx3_valid, fab_rx2_valid, fab_rx1_valid, fab_rx0_valid}),
    .fab_rx_flit      ({fab_rx3_flit, fab_rx2_flit, fab_rx1_flit, fab_rx0_flit}),
    .fab_rx_credit    ({fab_rx3_credit, fab_rx2_credit, fab_rx1_credit, fab_rx0_credit}),
    .tx_in_valid      (tx_in_valid),
    .tx_in_flit       (tx_in_flit),
    .tx_credit        (tx_credit),
    .tx_replay_busy   (tx_replay_busy),
    .rx_out_valid     (rx_out_valid),
    .rx_out_flit      (rx_out_flit),
    .rx_credit_return (rx_credit_return),
    .lk_valid         (lk_valid),
    .lk_peer          (lk_peer),
    .lk_entry         (lk_entry),
    .lk_fenced        (lk_fenced),
    .wr_room          (wr_room),
    .wr_hold          (wr_hold),
    .enq_valid        (enq_valid),
    .enq_flit         (enq_flit),
    .enq_fenced       (enq_fenced),
    .enq_room         (enq_room),
    .enq_hold         (atomic_hold),
    .rel_link_ok      (rel_link_ok),
    .rel_pick_valid   (rel_pick_valid),
    .rel_pick_link    (rel_pick_link),
    .rel_valid        (rel_valid),
    .rel_flit         (rel_flit),
    .unsent_flits     (unsent_flits)
  );

  // FENCE TRACKER AND HOLD QUEUE
  logic [1:0]               hq_lk_valid;
  logic [19:0]              hq_lk_peer;
  logic [1:0]               hq_lk_hit;
  logic [13:0]              hq_lk_entry;
  logic [1:0]               hq_lk_doomed;
  logic [FENCE_ENTRIES-1:0] entry_zero;
  logic [6:0]               used_entries;
  logic [3:0]               dropped_acks;
  logic [10:0]              held_atomics;
  logic [15:0]              fence_timeout;
  logic [27:0]              lk_held;
  logic [15:0]              queue_grant;
  logic [3:0]               sweep_queue;
  logic [6:0]               sweep_held;
  logic [FENCE_ENTRIES-1:0] entry_expired;
  logic                     expired_any;
  logic                     expiry_hold;
  logic [5:0]               expired_count;
  logic [15:0]              head_wait;
  logic                     head_overdue;
  logic                     discarded;
  logic                     write_hold;

  afq_fence_tracker #(
    .FENCE_ENTRIES (FENCE_ENTRIES)
  ) u_tracker (
    .clk           (core_clk),
    .rst_n         (core_rst_unit_n[5]),
    .epoch         (epoch_core),
    .lk_valid      (lk_valid),
    .lk_peer       (lk_peer),
    .lk_entry      (lk_entry),
    .lk_fenced     (lk_fenced),
    .wr_room       (wr_room),
    .ack_valid     (rx_ack_valid),
    .ack_tag       (rx_ack_tag),
    .hq_lk_valid   (hq_lk_valid),
    .hq_lk_peer    (hq_lk_peer),
    .hq_lk_hit     (hq_lk_hit),
    .hq_lk_entry   (hq_lk_entry),
    .hq_lk_doomed  (hq_lk_doomed),
    .entry_zero    (entry_zero),
    .used_entries  (used_entries),
    .dropped_acks  (dropped_acks),
    .fence_timeout (fence_timeout),
    .lk_held       (lk_held),
    .queue_grant   (queue_grant),
    .sweep_queue   (sweep_queue),
    .sweep_held    (sweep_held),
    .entry_expired (entry_expired),
    .expired_any   (expired_any),
    .expiry_hold   (expiry_hold),
    .expired_count (expired_count)
  );

  afq_hold_queue #(
    .FENCE_ENTRIES (FENCE_ENTRIES)
  ) u_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_unit_n[6]),
    .test_en        (scan_en),
    .enq_valid      (enq_valid),
    .enq_flit       (enq_flit),
    .enq_fenced     (enq_fenced),
    .enq_room       (enq_room),
    .hq_lk_valid    (hq_lk_valid),
    .hq_lk_peer     (hq_lk_peer),
    .hq_lk_hit      (hq_lk_hit),
    .hq_lk_entry    (hq_lk_entry),
    .hq_lk_doomed   (hq_lk_doomed),
    .entry_zero     (entry_zero),
    .rel_link_ok    (rel_link_ok),
    .rel_pick_valid (rel_pick_valid),
    .rel_pick_link  (rel_pick_link),
    .rel_valid      (rel_valid),
    .rel_flit       (rel_flit),
    .held_atomics   (held_atomics),
    .head_wait      (head_wait),
    .entry_expired  (entry_expired),
    .lk_queue       ({lk_peer[33:30], lk_peer[23:20], lk_peer[13:10], lk_peer[3:0]}),
    .lk_held        (lk_held),
    .queue_grant    (queue_grant),
    .sweep_queue    (sweep_queue),
    .sweep_held     (sweep_held),
    .head_overdue   (head_overdue),
    .discarded      (discarded)
  );

  // WRITE HOLD
  assign wr_hold = expiry_hold || head_overdue || write_hold;

  // ATOMICS ON THEIR WAY OUT
  // The hold queue counts an atomic from the edge after the lane takes it to the edge of its pick,
  // and a partition counts it from its input register on. The lane register, the grant, the release
  // register and the link slice between them are added here. The sum is registered because the
  // partitions' counts are too, so a core reset finds every atomic in exactly one of them.
  logic        grant_atomic;           // release granted at the last edge
  logic        slice_atomic;           // released atomic in its link slice
  logic [10:0] unsent_atomics;

  always_ff @(posedge core_clk) begin
    if (!core_rst_unit_n[6]) begin
      grant_atomic <= 1'b0;
      slice_atomic <= 1'b0;
      unsent_atomics <= '0;
    end else begin
      grant_atomic <= rel_pick_valid;
      slice_atomic <= rel_valid;
      unsent_atomics <= held_atomics + 11'(enq_valid) + 11'(grant_atomic) + 11'(rel_valid) + 11'(slice_atomic);
    end
  end

  // REGISTERS
  logic        bus_req;
  logic        bus_write;
  logic [5:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_wstrb;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        core_up;
  logic        epoch_cfg;
  logic [1:0]  session_base_cfg;
  logic        write_hold_cfg;
  logic        atomic_hold_cfg;

  afq_cfg_regs u_cfg_regs (
    .clk          (cfg_clk),
    .rst_n        (cfg_rst_unit_n),
    .rst_early_n  (cfg_rst_sync_n),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_wstrb    (bus_wstrb),
    .bus_ack      (bus_ack),
    .bus_rdata    (bus_rdata),
    .core_up      (core_up),
    .core_run     (core_run_cfg),
    .unacked      (stat_unacked),
    .unsent_flits (unsent_flits),
    .used_entries (used_entries),
    .held_atomics (unsent_atomics),
    .epoch        (epoch_cfg),
    .session_base (session_base_cfg),
    .write_hold   (write_hold_cfg),
    .atomic_hold  (atomic_hold_cfg),
    .rx_size      (rx_size)
  );

  afq_core_regs u_core_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_unit_n[7]),
    .bus_req        (bus_req),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_wstrb      (bus_wstrb),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .core_up        (core_up),
    .cfg_epoch      (epoch_cfg),
    .cfg_session_base (session_base_cfg),
    .epoch          (epoch_core),
    .session_base   (session_base_core),
    .cfg_write_hold (write_hold_cfg),
    .cfg_atomic_hold (atomic_hold_cfg),
    .write_hold     (write_hold),
    .atomic_hold    (atomic_hold),
    .replay_timeout (replay_timeout),
    .head_wait      (head_wait),
    .fence_timeout  (fence_timeout),
    .link_up        (stat_link_up),
    .used_entries   (used_entries),
    .held_atomics   (held_atomics),
    .dropped_acks   (dropped_acks),
    .crc_error      (stat_crc_error),
    .nak_sent       (stat_nak_sent),
    .replay_nak     (stat_replay_nak),
    .replay_timer   (stat_replay_timeout),
    .head_overdue   (head_overdue),
    .expired_any    (expired_any),
    .expired_entries (expired_count),
    .discarded      (discarded)
  );

endmodule
