// One link partition: transmit and receive paths with the retransmit buffer.
module afq_link
  import afq_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]     scan_out,

  output logic           link_tx_valid,
  output logic [127:0]   link_tx_flit,
  output logic [75:0]    link_tx_hdr,
  output logic [31:0]    link_tx_crc,
  input  logic           link_rx_valid,
  input  logic [127:0]   link_rx_flit,
  input  logic [75:0]    link_rx_hdr,
  input  logic [31:0]    link_rx_crc,

  input  logic           tx_in_valid,
  input  logic [127:0]   tx_in_flit,
  output logic [15:0]    tx_credit,
  output logic           tx_replay_busy,

  output logic           rx_out_valid,
  output logic [127:0]   rx_out_flit,
  output logic [1:0]     rx_ack_valid,
  output logic [15:0]    rx_ack_tag,
  input  logic [3:0]     rx_credit_return,

  input  logic [39:0]    cfg_rx_size,
  input  logic [11:0]    cfg_timeout,
  input  logic [2:0]     cfg_session,

  output logic           stat_link_up,
  output logic [9:0]     stat_unacked,
  output logic           stat_crc_error,
  output logic           stat_nak_sent,
  output logic           stat_replay_nak,
  output logic           stat_replay_timeout
);

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RECEIVE PATH
  logic                  link_up;
  logic                  link_ready;
  logic [SESSION_W-1:0]  own_session;
  logic [SESSION_W-1:0]  seen_session;
  logic [SEQ_W-1:0]      expected_seq;
  logic [4*LIMIT_W-1:0]  local_limit;
  logic [4*LIMIT_W-1:0]  remote_limit;
  logic                  nak_request;
  logic                  nak_hint;
  logic                  remote_ack_valid;
  logic                  remote_nak;
  logic [SEQ_W-1:0]      remote_ack;

  afq_link_rx u_rx (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .link_rx_valid    (link_rx_valid),
    .link_rx_flit     (link_rx_flit),
    .link_rx_hdr      (link_rx_hdr),
    .link_rx_crc      (link_rx_crc),
    .rx_out_valid     (rx_out_valid),
    .rx_out_flit      (rx_out_flit),
    .rx_ack_valid     (rx_ack_valid),
    .rx_ack_tag       (rx_ack_tag),
    .rx_credit_return (rx_credit_return),
    .cfg_rx_size      (cfg_rx_size),
    .cfg_session      (cfg_session),
    .link_up          (link_up),
    .link_ready       (link_ready),
    .own_session      (own_session),
    .seen_session     (seen_session),
    .expected_seq     (expected_seq),
    .local_limit      (local_limit),
    .remote_limit     (remote_limit),
    .nak_request      (nak_request),
    .nak_hint         (nak_hint),
    .remote_ack_valid (remote_ack_valid),
    .remote_nak       (remote_nak),
    .remote_ack       (remote_ack),
    .stat_link_up     (stat_link_up),
    .stat_crc_error   (stat_crc_error)
  );

  // TRANSMIT PATH
  logic [1:0]     ram_ce;
  logic           ram_we;
  logic [7:0]     ram_addr;
  logic [127:0]   ram_wdata;
  logic [127:0]   ram_rdata0;
  logic [127:0]   ram_rdata1;

  afq_link_tx u_tx (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_en             (scan_en),
    .tx_in_valid         (tx_in_valid),
    .tx_in_flit          (tx_in_flit),
    .tx_credit           (tx_credit),
    .tx_replay_busy      (tx_replay_busy),
    .cfg_timeout         (cfg_timeout),
    .link_up             (link_up),
    .link_ready          (link_ready),
    .own_session         (own_session),
    .seen_session        (seen_session),
    .expected_seq        (expected_seq),
    .local_limit         (local_limit),
    .remote_limit        (remote_limit),
    .nak_request         (nak_request),
    .nak_hint            (nak_hint),
    .remote_ack_valid    (remote_ack_valid),
    .remote_nak          (remote_nak),
    .remote_ack          (remote_ack),
    .ram_ce              (ram_ce),
    .ram_we              (ram_we),
    .ram_addr            (ram_addr),
    .ram_wdata           (ram_wdata),
    .ram_rdata0          (ram_rdata0),
    .ram_rdata1          (ram_rdata1),
    .link_tx_valid       (link_tx_valid),
    .link_tx_flit        (link_tx_flit),
    .link_tx_hdr         (link_tx_hdr),
    .link_tx_crc         (link_tx_crc),
    .stat_unacked        (stat_unacked),
    .stat_nak_sent       (stat_nak_sent),
    .stat_replay_nak     (stat_replay_nak),
    .stat_replay_timeout (stat_replay_timeout)
  );

  // RETRANSMIT BUFFER
  // Bank 0 holds sequence numbers with bit 8 clear, bank 1 those with it set.
  afq_sram_bank u_retx_bank0 (
    .clk   (core_clk),
    .ce    (ram_ce[0]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata0)
  );

  afq_sram_bank u_retx_bank1 (
    .clk   (core_clk),
    .ce    (ram_ce[1]),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata1)
  );

endmodule
