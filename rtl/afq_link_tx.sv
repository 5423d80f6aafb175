// Transmit path of one link: new flits, go-back-N replay, credits and the header pipeline.
module afq_link_tx
  import afq_pkg::*;
  import afq_link_crc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_en,

  input  logic                      tx_in_valid,
  input  logic [FLIT_W-1:0]         tx_in_flit,
  output logic [15:0]               tx_credit,
  output logic                      tx_replay_busy,
  input  logic [TIMEOUT_W-1:0]      cfg_timeout,

  input  logic                      link_up,
  input  logic                      link_ready,
  input  logic [SESSION_W-1:0]      own_session,
  input  logic [SESSION_W-1:0]      seen_session,
  input  logic [SEQ_W-1:0]          expected_seq,
  input  logic [4*LIMIT_W-1:0]      local_limit,
  input  logic [4*LIMIT_W-1:0]      remote_limit,
  input  logic                      nak_request,
  input  logic                      nak_hint,
  input  logic                      remote_ack_valid,
  input  logic                      remote_nak,
  input  logic [SEQ_W-1:0]          remote_ack,

  output logic [1:0]                ram_ce,
  output logic                      ram_we,
  output logic [7:0]                ram_addr,
  output logic [FLIT_W-1:0]         ram_wdata,
  input  logic [FLIT_W-1:0]         ram_rdata0,
  input  logic [FLIT_W-1:0]         ram_rdata1,

  output logic                      link_tx_valid,
  output logic [FLIT_W-1:0]         link_tx_flit,
  output logic [HDR_W-1:0]          link_tx_hdr,
  output logic [CRC_W-1:0]          link_tx_crc,

  output logic [9:0]                stat_unacked,
  output logic                      stat_nak_sent,
  output logic                      stat_replay_nak,
  output logic                      stat_replay_timeout
);

  // Credits are withheld while the retransmit buffer has fewer free words than this.
  localparam int ROOM_MARGIN = 16;

  // INPUT REGISTER
  logic               in_valid;
  logic [FLIT_W-1:0]  in_flit;
  logic               in_clk;

  afq_clock_gate u_cg_in (
    .clk     (clk),
    .en      (tx_in_valid),
    .test_en (test_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_flit <= tx_in_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= tx_in_valid;
    end
  end

  // WINDOW AND ACKNOWLEDGMENT
  logic [SEQ_W-1:0]  next_seq;
  logic [SEQ_W-1:0]  oldest;
  logic [SEQ_W-1:0]  window;
  logic [SEQ_W-1:0]  ack_dist;
  logic              ack_ok;
  logic              ack_advance;
  logic [SEQ_W-1:0]  oldest_new;
  logic              buffer_full;

  assign window = next_seq - oldest;
  assign ack_dist = remote_ack - oldest;
  assign ack_ok = remote_ack_valid && ack_dist <= window;
  assign ack_advance = ack_ok && ack_dist != '0;
  assign oldest_new = ack_ok ? remote_ack : oldest;
  assign buffer_full = window[SEQ_W-1];

  // REPLAY CONTROL
  logic              timeout_hit;
  logic              replay_slot;
  logic              nak_start;
  logic              timeout_start;
  logic              replay_start;
  logic [SEQ_W-1:0]  start_seq;
  logic              read_active;
  logic [SEQ_W-1:0]  read_seq;
  logic              read_request;
  logic [8:0]        read_addr;
  logic              addr_valid;
  logic [SEQ_W-1:0]  addr_seq;
  logic              data_valid;
  logic [SEQ_W-1:0]  data_seq;
  logic [FLIT_W-1:0] data_flit;
  logic              data_clk;
  logic              replay_busy;

  // A NAK or a timer hit owns the buffer port in its cycle, so no new flit is issued then.
  assign replay_slot = remote_nak || timeout_hit;
  assign nak_start = remote_nak && ack_ok && remote_ack != next_seq;
  assign timeout_start = timeout_hit && !remote_nak && !ack_advance && oldest != next_seq;
  assign replay_start = nak_start || timeout_start;
  assign start_seq = nak_start ? remote_ack : oldest;
  assign read_request = replay_start || (read_active && !replay_slot);
  assign read_addr = replay_slot ? (remote_nak ? remote_ack[8:0] : oldest[8:0]) : read_seq[8:0];
  assign replay_busy = read_active || addr_valid || data_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      read_active <= 1'b0;
      addr_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (replay_start) begin
        read_active <= (start_seq + 1'b1) != next_seq;
      end else if (read_active && !replay_slot) begin
        read_active <= (read_seq + 1'b1) != next_seq;
      end
      addr_valid <= read_request;
      data_valid <= addr_valid && !replay_start;
    end
    if (replay_start) begin
      read_seq <= start_seq + 1'b1;
    end else if (read_active && !replay_slot) begin
      read_seq <= read_seq + 1'b1;
    end
    addr_seq <= replay_start ? start_seq : read_seq;
    data_seq <= addr_seq;
  end

  afq_clock_gate u_cg_data (
    .clk     (clk),
    .en      (addr_valid),
    .test_en (test_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_flit <= addr_seq[8] ? ram_rdata1 : ram_rdata0;
  end

  // REPLAY TIMER
  logic [TIMEOUT_W-1:0] timeout_q;
  logic [TIMEOUT_W-1:0] timer;
  logic                 timer_clear;
  logic                 all_acked;
  logic                 timer_near;
  logic                 timer_warned;

  assign all_acked = ack_ok ? (remote_ack == next_seq) : (oldest == next_seq);

  assign timer_clear = !link_up || replay_start || ack_advance || replay_busy
                       || all_acked || timeout_q == '0;

  // The hit waits until the warning has been out for a cycle, so tx_replay_busy leads it by one
  // edge also when REPLAY_TIMEOUT steps down to or below the count.
  always_ff @(posedge clk) begin
    timeout_q <= cfg_timeout;
    timer_warned <= rst_n && timer_near;
    if (!rst_n || timer_clear) begin
      timer <= '0;
      timeout_hit <= 1'b0;
    end else if (!timeout_hit) begin
      timer <= timer + 1'b1;
      timeout_hit <= timer_warned && {1'b0, timer} + (TIMEOUT_W + 1)'(1) >= {1'b0, timeout_q};
    end
  end

  // NEW FLIT ISSUE
  logic               queue_valid;
  logic [FLIT_W-1:0]  queue_flit;
  logic               issue;
  logic               issue_blocked;
  logic [FLIT_W-1:0]  new_flit;
  logic               push;
  logic               pop;
  logic [3:0]         held_kind [4];
  logic [2:0]         queue_count;

  assign issue_blocked = !link_up || replay_busy || replay_slot || buffer_full;
  assign issue = (queue_valid || in_valid) && !issue_blocked;
  assign new_flit = queue_valid ? queue_flit : in_flit;
  assign pop = issue && queue_valid;
  assign push = in_valid && link_up && (queue_valid || issue_blocked);

  afq_link_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .clear      (!link_up),
    .push       (push),
    .push_flit  (in_flit),
    .pop        (pop),
    .head_valid (queue_valid),
    .head_flit  (queue_flit),
    .held_kind0 (held_kind[0]),
    .held_kind1 (held_kind[1]),
    .held_kind2 (held_kind[2]),
    .held_kind3 (held_kind[3]),
    .count      (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      next_seq <= '0;
      oldest <= '0;
    end else begin
      if (issue) begin
        next_seq <= next_seq + 1'b1;
      end
      oldest <= oldest_new;
    end
  end

  // RETRANSMIT BUFFER PORT
  always_comb begin
    ram_we = issue;
    ram_addr = (replay_slot || read_active) ? read_addr[7:0] : next_seq[7:0];
    ram_wdata = new_flit;
    ram_ce[0] = (issue && !next_seq[8]) || ((replay_slot || read_active) && !read_addr[8]);
    ram_ce[1] = (issue && next_seq[8]) || ((replay_slot || read_active) && read_addr[8]);
  end

  // CREDITS
  logic [LIMIT_W-1:0] spent [4];
  logic [LIMIT_W-1:0] avail [4];
  logic [2:0]         held [4];
  logic [3:0]         credit_next [4];
  logic [SEQ_W:0]     room;
  logic [2:0]         held_total;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      if (!rst_n || !link_up) begin
        spent[v] <= '0;
      end else if (issue && new_flit[KIND_LSB +: 2] == 2'(v)) begin
        spent[v] <= spent[v] + 1'b1;
      end
    end
  end

  // Flits waiting in the input register or the queue are counted as spent for the distributor.
  always_comb begin
    held_total = 3'(in_valid) + 3'(queue_count);
    room = (SEQ_W + 1)'(512) - (SEQ_W + 1)'(window) - (SEQ_W + 1)'(held_total);
    for (int v = 0; v < 4; v++) begin
      held[v] = 3'(in_valid && in_flit[KIND_LSB +: 2] == 2'(v))
                + 3'(held_kind[v][0]) + 3'(held_kind[v][1]) + 3'(held_kind[v][2]) + 3'(held_kind[v][3]);
      avail[v] = remote_limit[v*LIMIT_W +: LIMIT_W] - spent[v];
      if (avail[v][LIMIT_W-1] || avail[v] <= LIMIT_W'(held[v])) begin
        credit_next[v] = '0;
      end else if (avail[v] - LIMIT_W'(held[v]) >= LIMIT_W'(15)) begin
        credit_next[v] = 4'd15;
      end else begin
        credit_next[v] = 4'(avail[v] - LIMIT_W'(held[v]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up || room[SEQ_W] || room < (SEQ_W + 1)'(ROOM_MARGIN)) begin
      tx_credit <= '0;
    end else begin
      tx_credit <= {credit_next[3], credit_next[2], credit_next[1], credit_next[0]};
    end
  end

  // HEADER STAGE 1
  logic                h1_in_valid;
  logic [FLIT_W-1:0]   h1_in_flit;
  logic [HDR_W-1:0]    h1_in_hdr;
  logic [1:0]          h1_in_code;
  logic [SEQ_W-1:0]    h1_in_seq;
  crc_part_t           h1_in_part;
  logic                h1_valid;
  logic [FLIT_W-1:0]   h1_flit;
  logic [HDR_W-1:0]    h1_hdr;
  crc_part_t           h1_part;

  always_comb begin
    // The replay and sequence registers leave UP an edge after link_up falls.
    h1_in_valid = link_up && (data_valid || issue);
    if (!link_up) begin
      h1_in_flit = '0;
      h1_in_seq = '0;
    end else if (data_valid) begin
      h1_in_flit = data_flit;
      h1_in_seq = data_seq;
    end else begin
      h1_in_flit = issue ? new_flit : '0;
      h1_in_seq = next_seq;
    end
    if (link_up) begin
      h1_in_code = nak_request ? CODE_NAK : CODE_ACK;
    end else begin
      h1_in_code = link_ready ? CODE_READY : CODE_INIT;
    end
    h1_in_hdr = {seen_session, own_session, local_limit, h1_in_code, expected_seq, h1_in_seq};
  end

  // The header stages keep running through a core reset, so from the third cycle of the reset
  // the pins show an INIT header of the session to come with a valid CRC. Only the valid bits
  // and the flit are cleared.
  afq_link_crc_fold u_fold (
    .data ({h1_in_hdr, h1_in_valid, h1_in_flit}),
    .part (h1_in_part)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h1_valid <= 1'b0;
      h1_flit <= '0;
    end else begin
      h1_valid <= h1_in_valid;
      h1_flit <= h1_in_flit;
    end
    h1_hdr <= h1_in_hdr;
    h1_part <= h1_in_part;
  end

  // HEADER STAGE 2
  logic [CRC_W-1:0]    h2_in_crc;
  logic                h2_valid;
  logic [FLIT_W-1:0]   h2_flit;
  logic [HDR_W-1:0]    h2_hdr;
  logic [CRC_W-1:0]    h2_crc;

  afq_link_crc_join u_join (
    .part (h1_part),
    .crc  (h2_in_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2_valid <= 1'b0;
      h2_flit <= '0;
    end else begin
      h2_valid <= h1_valid;
      h2_flit <= h1_flit;
    end
    h2_hdr <= h1_hdr;
    h2_crc <= h2_in_crc;
  end

  // OUTPUT REGISTER AT THE PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_tx_valid <= 1'b0;
      link_tx_flit <= '0;
    end else begin
      link_tx_valid <= h2_valid;
      link_tx_flit <= h2_flit;
    end
    link_tx_hdr <= h2_hdr;
    link_tx_crc <= h2_crc;
  end

  // STATUS
  // The unacknowledged count also holds the flits in the input register and the queue, so a flit
  // lost at a core reset before its buffer write is counted too.
  logic busy_next;

  // The timer is announced two cycles before it fires, for the same reason as the NAK hint.
  // Below a limit of 3 the count says nothing, so any unacknowledged flit raises it then.
  assign timer_near = !timeout_hit && timeout_q != '0 && (oldest != next_seq || issue)
                      && ({1'b0, timer} + (TIMEOUT_W + 1)'(2) >= {1'b0, timeout_q});

  assign busy_next = nak_hint || timer_near || replay_slot || replay_start || read_active || addr_valid
                     || push || queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      tx_replay_busy <= 1'b0;
      stat_nak_sent <= 1'b0;
      stat_replay_nak <= 1'b0;
      stat_replay_timeout <= 1'b0;
      stat_unacked <= '0;
    end else begin
      tx_replay_busy <= busy_next;
      stat_nak_sent <= nak_request;
      stat_replay_nak <= nak_start;
      stat_replay_timeout <= timeout_start;
      stat_unacked <= window + 10'(held_total);
    end
  end

  // CHECKS
  // A simulation may start from any state, so the checks wait for the first reset.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The distributor can land four flits after tx_replay_busy rises, which the queue must hold.
  input_flit_never_dropped: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    in_valid && link_up |-> (issue && !queue_valid) || (push && (pop || queue_count < 3'd4)));

endmodule
