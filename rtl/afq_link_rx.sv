// Receive path of one link: CRC check, link state and sessions, sequence check and credit limits.
module afq_link_rx
  import afq_pkg::*;
  import afq_link_crc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  logic                      link_rx_valid,
  input  logic [FLIT_W-1:0]         link_rx_flit,
  input  logic [HDR_W-1:0]          link_rx_hdr,
  input  logic [CRC_W-1:0]          link_rx_crc,

  output logic                      rx_out_valid,
  output logic [FLIT_W-1:0]         rx_out_flit,
  output logic [1:0]                rx_ack_valid,
  output logic [2*TAG_W-1:0]        rx_ack_tag,
  input  logic [3:0]                rx_credit_return,
  input  logic [4*RX_SIZE_W-1:0]    cfg_rx_size,
  input  logic [SESSION_W-1:0]      cfg_session,

  output logic                      link_up,
  output logic                      link_ready,
  output logic [SESSION_W-1:0]      own_session,
  output logic [SESSION_W-1:0]      seen_session,
  output logic [SEQ_W-1:0]          expected_seq,
  output logic [4*LIMIT_W-1:0]      local_limit,
  output logic [4*LIMIT_W-1:0]      remote_limit,
  output logic                      nak_request,
  output logic                      nak_hint,
  output logic                      remote_ack_valid,
  output logic                      remote_nak,
  output logic [SEQ_W-1:0]          remote_ack,

  output logic                      stat_link_up,
  output logic                      stat_crc_error
);

  typedef enum logic [1:0] {
    ST_INIT  = 2'd0,
    ST_READY = 2'd1,
    ST_UP    = 2'd2
  } link_state_t;

  // INPUT REGISTER AT THE PINS
  logic                  pin_valid;
  logic [FLIT_W-1:0]     pin_flit;
  logic [HDR_W-1:0]      pin_hdr;
  logic [CRC_W-1:0]      pin_crc;

  // pin_valid has no reset, so the cycle taken at the last edge of a reset keeps the valid bit
  // that its CRC covers. The link state keeps that flit from being accepted.
  always_ff @(posedge clk) begin
    pin_valid <= link_rx_valid;
    pin_flit <= link_rx_flit;
    pin_hdr <= link_rx_hdr;
    pin_crc <= link_rx_crc;
  end

  // CRC STAGE 1
  crc_part_t           fold_part;
  crc_part_t           chk_part;
  logic                chk_valid;
  logic [FLIT_W-1:0]   chk_flit;
  logic [HDR_W-1:0]    chk_hdr;
  logic [CRC_W-1:0]    chk_crc;
  logic                chk_flit_clk;

  afq_link_crc_fold u_fold (
    .data ({pin_hdr, pin_valid, pin_flit}),
    .part (fold_part)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_valid <= 1'b0;
    end else begin
      chk_valid <= pin_valid;
    end
    chk_part <= fold_part;
    chk_hdr <= pin_hdr;
    chk_crc <= pin_crc;
  end

  afq_clock_gate u_cg_chk_flit (
    .clk     (clk),
    .en      (pin_valid),
    .test_en (test_en),
    .gclk    (chk_flit_clk)
  );

  always_ff @(posedge chk_flit_clk) begin
    chk_flit <= pin_flit;
  end

  // CRC STAGE 2 AND HEADER DECODE
  logic [CRC_W-1:0]  crc_calc;
  logic              crc_good;
  logic [1:0]        code;
  logic [SEQ_W-1:0]  seq_dist;
  logic              state_init;
  logic              state_up;
  logic              state_ready;
  logic              handshake;
  logic              same_session;
  logic              echo_own;
  logic              flow_header;
  logic              accept;
  logic              gap;
  logic              restart;
  logic              renew;
  logic              go_ready;
  logic              go_up;
  logic              take_seen;
  logic              take_limits;
  logic              ack_flit;

  afq_link_crc_join u_join (
    .part (chk_part),
    .crc  (crc_calc)
  );

  link_state_t state;

  assign crc_good = (crc_calc == chk_crc);
  assign code = chk_hdr[HDR_CODE_LSB +: 2];
  assign seq_dist = chk_hdr[HDR_SEQ_LSB +: SEQ_W] - expected_seq;
  assign state_init = (state == ST_INIT);
  assign state_up = (state == ST_UP);
  assign state_ready = (state == ST_READY);
  assign handshake = (code == CODE_INIT || code == CODE_READY);
  assign same_session = (chk_hdr[HDR_SESSION_LSB +: SESSION_W] == seen_session);
  assign echo_own = (chk_hdr[HDR_ECHO_LSB +: SESSION_W] == own_session);
  assign ack_flit = (chk_flit[KIND_LSB +: 2] == KIND_ACK);

  // INIT and READY of the session already taken are old headers and are ignored in UP. A far end
  // that sends ACK or NAK echoing the own session to a link in INIT holds that session from before
  // a reset and ignores its INIT as old, so the link renews its count.
  assign flow_header = crc_good && state_up && !handshake && same_session;
  assign accept = flow_header && chk_valid && (seq_dist == '0);
  assign restart = crc_good && state_up && !same_session;
  assign renew = crc_good && state_init && !handshake && echo_own;
  assign go_ready = crc_good && state_init && handshake;
  assign go_up = crc_good && state_ready && code != CODE_INIT && echo_own;
  assign take_seen = crc_good && ((state_init && handshake) || (state_ready && (handshake || echo_own)));
  assign take_limits = flow_header || go_up;

  // A flit ahead of the expected one by 1 to 511, or any CRC error in UP, opens a gap.
  assign gap = state_up && (!crc_good || (flow_header && chk_valid && seq_dist != '0 && !seq_dist[SEQ_W-1]));

  // LINK STATE
  logic nak_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= ST_INIT;
    end else if (go_ready) begin
      state <= ST_READY;
    end else if (go_up) begin
      state <= ST_UP;
    end
  end

  // SESSIONS
  // The session taken at reset is static outside a core reset, so a local copy keeps the
  // far-away source off the header paths. Its count starts from the count of core resets, so
  // that two quick core resets never give the far end a session it has already taken.
  // A register reset with the core reset returns that count and the epoch to zero, so a link
  // that would take again the session it held when the reset began takes the next count instead.
  // has_run has no reset, so no reset clears it. At power-on it may hold either value, and either
  // session is then valid.
  logic [SESSION_W-1:0] session_q;
  logic                 own_epoch;
  logic [1:0]           init_count;
  logic                 in_reset;
  logic                 has_run;
  logic [SESSION_W-1:0] held_session;      // held when the core reset began
  logic [SESSION_W-1:0] prior_session;
  logic                 same_as_prior;

  assign prior_session = in_reset ? held_session : own_session;
  assign same_as_prior = has_run && session_q == prior_session;

  always_ff @(posedge clk) begin
    session_q <= cfg_session;
    in_reset <= !rst_n;
    if (!rst_n) begin
      held_session <= prior_session;
      own_epoch <= session_q[SESSION_W-1];
      if (same_as_prior) begin
        init_count <= session_q[1:0] + 1'b1;
      end else begin
        init_count <= session_q[1:0];
      end
      seen_session <= '0;
    end else begin
      has_run <= 1'b1;
      if (restart || renew) begin
        init_count <= init_count + 1'b1;
      end
      if (take_seen) begin
        seen_session <= chk_hdr[HDR_SESSION_LSB +: SESSION_W];
      end
    end
  end

  assign own_session = {own_epoch, init_count};

  assign link_up = state_up;
  assign link_ready = state_ready;

  // SEQUENCE AND NAK
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      expected_seq <= '0;
      nak_blocked <= 1'b0;
      nak_request <= 1'b0;
    end else begin
      if (accept) begin
        expected_seq <= expected_seq + 1'b1;
      end
      nak_request <= gap && !nak_blocked;
      if (accept) begin
        nak_blocked <= 1'b0;
      end else if (gap) begin
        nak_blocked <= 1'b1;
      end
    end
  end

  // The hint is taken from the pin register on, before the CRC check, so that tx_replay_busy
  // is high in the cycle before the replay first holds back a new flit. A false hint, such as
  // a NAK with a bad CRC, only withholds grants for two cycles.
  assign nak_hint = state_up && (pin_hdr[HDR_CODE_LSB +: 2] == CODE_NAK || chk_hdr[HDR_CODE_LSB +: 2] == CODE_NAK);

  // REMOTE ACK AND LIMITS
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      remote_ack_valid <= 1'b0;
      remote_nak <= 1'b0;
      remote_limit <= '0;
    end else begin
      remote_ack_valid <= flow_header;
      remote_nak <= flow_header && code == CODE_NAK;
      if (take_limits) begin
        remote_limit <= chk_hdr[HDR_LIMIT_LSB +: 4*LIMIT_W];
      end
    end
    remote_ack <= chk_hdr[HDR_ACK_LSB +: SEQ_W];
  end

  // ADVERTISED LIMITS
  logic [4*RX_SIZE_W-1:0] size_q;
  logic [3:0]             credit_q;
  logic [LIMIT_W-1:0]     size_limit [4];
  logic [LIMIT_W-1:0]     held [3];          // delivered to the fabric, credit not yet back
  logic [LIMIT_W-1:0]     held_next [3];

  always_ff @(posedge clk) begin
    size_q <= cfg_rx_size;
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= rx_credit_return;
    end
  end

  // Acknowledgment flits never reach the fabric, so VC3 holds nothing.
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      size_limit[v] = LIMIT_W'(size_q[v*RX_SIZE_W +: RX_SIZE_W]);
    end
    for (int v = 0; v < 3; v++) begin
      held_next[v] = held[v] + LIMIT_W'(rx_out_valid && rx_out_flit[KIND_LSB +: 2] == 2'(v))
                     - LIMIT_W'(credit_q[v]);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      if (!rst_n) begin
        held[v] <= '0;
      end else begin
        held[v] <= held_next[v];
      end
    end
  end

  // Flits still held at a restart belong to the old session and their credits come back
  // later, so the new limit starts below the buffer size by that many.
  always_ff @(posedge clk) begin
    for (int v = 0; v < 3; v++) begin
      if (!rst_n) begin
        local_limit[v*LIMIT_W +: LIMIT_W] <= size_limit[v];
      end else if (restart) begin
        local_limit[v*LIMIT_W +: LIMIT_W] <= size_limit[v] - held_next[v];
      end else begin
        local_limit[v*LIMIT_W +: LIMIT_W] <= local_limit[v*LIMIT_W +: LIMIT_W] + LIMIT_W'(credit_q[v]);
      end
    end
    if (!rst_n || restart) begin
      local_limit[3*LIMIT_W +: LIMIT_W] <= size_limit[3];
    end else begin
      local_limit[3*LIMIT_W +: LIMIT_W] <= local_limit[3*LIMIT_W +: LIMIT_W] + LIMIT_W'(credit_q[3])
                                           + LIMIT_W'(accept && ack_flit);
    end
  end

  // NORTH OUTPUTS
  logic rx_out_clk;

  afq_clock_gate u_cg_rx_out (
    .clk     (clk),
    .en      (chk_valid),
    .test_en (test_en),
    .gclk    (rx_out_clk)
  );

  always_ff @(posedge rx_out_clk) begin
    rx_out_flit <= chk_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_out_valid <= 1'b0;
      rx_ack_valid <= '0;
      stat_crc_error <= 1'b0;
      stat_link_up <= 1'b0;
    end else begin
      rx_out_valid <= accept && !ack_flit;
      rx_ack_valid[0] <= accept && ack_flit && chk_flit[ACK0_VALID];
      rx_ack_valid[1] <= accept && ack_flit && chk_flit[ACK1_VALID];
      stat_crc_error <= !crc_good;
      stat_link_up <= !restart && (state_up || go_up);
    end
    rx_ack_tag <= {chk_flit[ACK1_TAG_LSB +: TAG_W], chk_flit[ACK0_TAG_LSB +: TAG_W]};
  end

endmodule
