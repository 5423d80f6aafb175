  // PORT WATCH
  // The transmit ports are sampled just after each rising edge, ahead of the far-end models, so a
  // test can judge a flit before the scoreboard takes it.
  longint review_sent_edge[int unsigned];     // first edge at which a lane flit showed on a link
  int review_sent_link[int unsigned];
  logic [9:0] review_sent_seq[int unsigned];
  int review_resent[int unsigned];            // showings under another link or sequence number
  logic [9:0] review_next_seq[4];             // next new sequence number of each link
  bit review_seq_known[4];
  longint review_new_edge[4];                 // last edge with a new flit
  int review_gap_flits[4];                    // flits numbered beyond the next new one

  function automatic void review_watch(int link);
    logic [9:0] seq;
    logic [9:0] ahead;
    int unsigned id;
    if (core_rst_n !== 1'b1 || link_tx_hdr[link][21:20] == CODE_INIT || link_tx_hdr[link][21:20] == CODE_READY) begin
      review_seq_known[link] = 1'b0;
      return;
    end
    if (link_tx_valid[link] !== 1'b1) return;
    seq = link_tx_hdr[link][9:0];
    id = id_of(link_tx_flit[link]);
    if (!review_seq_known[link]) begin
      review_seq_known[link] = 1'b1;
      review_next_seq[link] = seq;
    end
    ahead = seq - review_next_seq[link];
    if (ahead < 10'd512) begin
      if (ahead != 10'd0) review_gap_flits[link]++;
      review_next_seq[link] = seq + 10'd1;
      review_new_edge[link] = cycle;
    end
    if (!review_sent_edge.exists(id)) begin
      review_sent_edge[id] = cycle;
      review_sent_link[id] = link;
      review_sent_seq[id] = seq;
      review_resent[id] = 0;
    end else if (review_sent_seq[id] != seq || review_sent_link[id] != link) begin
      review_resent[id]++;
    end
  endfunction

  initial begin
    for (int i = 0; i < 4; i++) begin
      review_seq_known[i] = 1'b0;
      review_new_edge[i] = -1;
      review_gap_flits[i] = 0;
    end
    forever begin
      @(posedge core_clk);
      #0.1;
      for (int i = 0; i < 4; i++) review_watch(i);
    end
  end

  // one cycle, judged after the port watch
  task automatic review_step();
    @(posedge core_clk);
    #0.2;
  endtask

  // FAR-END CONTROLS
  function automatic void review_relink(int link);
    case (link)
      0: gen_link[0].u_far_end.relink_request = 1'b1;
      1: gen_link[1].u_far_end.relink_request = 1'b1;
      2: gen_link[2].u_far_end.relink_request = 1'b1;
      default: gen_link[3].u_far_end.relink_request = 1'b1;
    endcase
  endfunction

  function automatic void review_shift_nak(int link, int shift);
    case (link)
      0: gen_link[0].u_far_end.nak_ack_shift = shift;
      1: gen_link[1].u_far_end.nak_ack_shift = shift;
      2: gen_link[2].u_far_end.nak_ack_shift = shift;
      default: gen_link[3].u_far_end.nak_ack_shift = shift;
    endcase
  endfunction

  // BOTH RESETS TOGETHER
  // Both from one edge, or a register reset with a core reset inside it. Either way every register
  // of the cfg_clk domain returns to its reset value, as at power-on.
  task automatic review_both_assert(bit register_first);
    cfg_rst_n = 1'b0;
    cfg_reset_cycle = cycle;
    if (register_first) begin
      afq_ref_model::cfg_reset(1'b0);
      wait_cycles(6);
    end
    core_reset_assert();
    afq_ref_model::core_reset_begin(0, cycle);
    afq_ref_model::cfg_reset(1'b1);
  endtask

  function automatic void review_both_release();
    void'(afq_tb_scoreboard::core_reset_done());
    afq_ref_model::core_reset_end();
    cfg_rst_n = 1'b1;
    cfg_reset_cycle = -1;
    core_reset_release();
  endfunction

  // ATOMIC BEHIND A WRITE ACROSS A CORE RESET
  // A write is delivered and link-acknowledged, and its acknowledgment is still at the far end when
  // the core alone resets. The fabric holds no received flit, so its buffers are drained when
  // core_rst_n is released. An atomic to the same peer accepted after the reset may leave only
  // once that acknowledgment has come back or ACK_LIFETIME has passed twice over in core cycles,
  // or else it must be discarded and counted.
  task automatic test_review_reset_fence();
    int peer;
    int lifetime;
    int ack_hold;
    flit_t flit;
    int unsigned write_id;
    int unsigned atomic_id;
    int holder;
    int stale_before;
    int waited;
    bit ack_let_go;
    longint reset_edge;
    longint ack_edge;
    longint sent;
    longint limit;
    logic [31:0] value;
    peer = 6;
    lifetime = 1024;
    ack_hold = 1000;
    bring_up();
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, lifetime);
    reg_check(afq_ref_model::ADDR_ACK_LIFETIME);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    flit = lane_flit(WRITE, peer);
    write_id = id_of(flit);
    send_directed(0, flit, cycle + 1);
    wait_until_accepted(write_id, "review_reset_fence");
    waited = 0;
    while (total_pending_acks() != 1) begin
      wait_cycles(1);
      if (++waited > 300) fail("review_reset_fence: the write was not taken by its far end");
    end
    holder = review_holder();
    stale_before = far_stale_slots[holder];
    wait_cycles(20);

    // core reset alone, the first since power-on
    for (int i = 0; i < 4; i++) begin
      for (int v = 0; v < 4; v++) begin
        if (fab_occupancy[i][v] != 0)
          fail($sformatf("review_reset_fence: fab_rx%0d holds %0d VC%0d flits at the core reset", i, fab_occupancy[i][v], v));
      end
    end
    reset_edge = cycle;
    core_reset_pulse(8, 0);
    wait_links_up("review_reset_fence");
    $display("write %08h to peer %0d taken by far end %0d, its acknowledgment held until %0d cycles after the core reset",
             write_id, peer, holder, ack_hold);

    flit = lane_flit(ATOMIC, peer);
    atomic_id = id_of(flit);
    send_directed(-1, flit, cycle + 1);

    // the atomic against the held acknowledgment
    ack_let_go = 1'b0;
    ack_edge = -1;
    limit = reset_edge + 2 * lifetime + 400;
    while (!review_sent_edge.exists(atomic_id) && cycle < limit) begin
      review_step();
      if (!ack_let_go && cycle >= reset_edge + longint'(ack_hold)) begin
        far_ack_release[holder] = 1;
        ack_let_go = 1'b1;
      end
      if (ack_edge < 0 && far_stale_slots[holder] != stale_before) ack_edge = cycle;
      if (review_sent_edge.exists(atomic_id)) begin
        sent = review_sent_edge[atomic_id];
        if ((ack_edge < 0 || sent <= ack_edge) && sent < reset_edge + 2 * lifetime)
          fail({$sformatf("review_reset_fence: atomic %08h to peer %0d left on link %0d at edge %0d, %0d cycles after ",
                          atomic_id, peer, review_sent_link[atomic_id], sent, sent - reset_edge),
                $sformatf("core_rst_n fell, while the acknowledgment of write %08h to peer %0d, accepted before the ",
                          write_id, peer),
                $sformatf("reset, was still held at far end %0d (released at edge %0d) and ACK_LIFETIME %0d lasts %0d core cycles",
                          holder, reset_edge + longint'(ack_hold), lifetime, 2 * lifetime)});
      end
    end

    if (review_sent_edge.exists(atomic_id)) begin
      $display("atomic %08h left %0d cycles after the core reset, acknowledgment at edge %0d", atomic_id,
               review_sent_edge[atomic_id] - reset_edge, ack_edge);
    end else begin
      reg_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, value, read_response);
      if (value == 32'd0)
        fail($sformatf("review_reset_fence: atomic %08h to peer %0d neither left nor was discarded %0d cycles after the core reset",
                       atomic_id, peer, cycle - reset_edge));
      $display("atomic %08h discarded, DISCARDED_ATOMICS %0d", atomic_id, value);
      afq_ref_model::discard(atomic_id);
      afq_tb_scoreboard::collect_discards();
    end
    if (!ack_let_go) far_ack_release[holder] = 1;
    drain("review_reset_fence");
    reg_read(afq_ref_model::ADDR_DROPPED_ACKS, value, read_response);
    $display("DROPPED_ACKS %0d, %0d acknowledgment slots of the old epoch sent", value, far_stale_slots[holder] - stale_before);
  endtask

  // BOTH RESETS, FAR ENDS RUNNING
  // A system reset brings the epoch and the session count back to their reset values while the far
  // ends keep the session they took at power-on. Every link must come back UP.
  task automatic review_both_phase(string where, bit register_first);
    session_t earlier[4];
    session_t shown[4];
    int inits_before[4];
    logic [31:0] status;
    int waited;
    bit all_up;
    for (int i = 0; i < 4; i++) begin
      earlier[i] = block_session[i];
      inits_before[i] = far_init_count[i];
    end

    review_both_assert(register_first);
    wait_cycles(20);

    // from the twelfth cycle each link shows INIT of the session it will take
    for (int i = 0; i < 4; i++) begin
      shown[i] = session_of(link_tx_hdr[i]);
      $display("%s: link %0d sends session %0d at the end of the reset, %0d before; far end in state %0d, restarted %0d times",
               where, i, shown[i], earlier[i], far_state[i], far_init_count[i] - inits_before[i]);
    end
    for (int i = 0; i < 4; i++) begin
      if (shown[i] == earlier[i] && far_state[i] == 2 && far_init_count[i] == inits_before[i])
        fail({$sformatf("%s: after both resets link %0d takes session %0d again, which its far end took before and ",
                        where, i, shown[i]),
              "still holds in UP; the far end ignores its INIT as old and sends only ACK, so the link cannot come ",
              "back UP (EPOCH and the session count returned to their reset values)"});
    end
    review_both_release();

    waited = 0;
    all_up = 1'b0;
    while (!all_up) begin
      wait_cycles(1);
      if (++waited > 200) begin
        for (int i = 0; i < 4; i++)
          $display("%s: link %0d session %0d, far end state %0d, restarted %0d times", where, i, block_session[i],
                   far_state[i], far_init_count[i] - inits_before[i]);
        fail($sformatf("%s: links not UP 200 cycles after both resets", where));
      end
      all_up = 1'b1;
      for (int i = 0; i < 4; i++)
        if (far_state[i] != 2 || far_init_count[i] == inits_before[i] || fab_req_ready[i] === 4'd0) all_up = 1'b0;
    end
    reg_read(afq_ref_model::ADDR_STATUS, status, read_response);
    $display("%s: links UP %0d cycles after both resets, STATUS %h", where, waited, status);
    if (status[3:0] !== 4'hF) fail($sformatf("%s: STATUS[3:0] is %b after both resets", where, status[3:0]));
    for (int i = 0; i < 4; i++) far_restarts_allowed[i] = 0;
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
  endtask

  task automatic test_review_both_resets();
    bring_up();
    review_both_phase("review_both_resets, register reset holding a core reset", 1'b1);
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 60;
    wait_cycles(200);
    drain("review_both_resets, first");
    review_both_phase("review_both_resets, both from one edge", 1'b0);
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 60;
    wait_cycles(200);
    drain("review_both_resets");
  endtask

  // EPOCH REUSE OVER BOTH RESETS
  // A write of epoch 0 is acknowledged only after both resets, which bring epoch 0 back. Its
  // acknowledgment must be dropped and must not release an atomic that waits for a new write that
  // took the same tag.
  task automatic test_review_both_epoch();
    flit_t flit;
    int unsigned old_write;
    int unsigned new_write;
    int unsigned atomic_id;
    logic [7:0] old_tag;
    logic [7:0] new_tag;
    int holder;
    int stale_before;
    int waited;
    bit ack_let_go;
    longint ack_edge;
    logic [31:0] dropped_before;
    logic [31:0] value;
    bring_up();
    watchdog_cycles = 40000;
    if (afq_ref_model::core_epoch !== 1'b0) begin
      core_reset_pulse(10, 0);
      wait_links_up("review_both_epoch, even epoch");
    end
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    flit = lane_flit(WRITE, 3);
    old_write = id_of(flit);
    send_directed(0, flit, cycle + 1);
    wait_until_accepted(old_write, "review_both_epoch");
    waited = 0;
    while (total_pending_acks() != 1) begin
      wait_cycles(1);
      if (++waited > 300) fail("review_both_epoch: the write to peer 3 was not taken by its far end");
    end
    holder = review_holder();
    stale_before = far_stale_slots[holder];
    old_tag = {afq_ref_model::writes[old_write].epoch, 7'(afq_tb_scoreboard::write_entry[old_write])};
    wait_cycles(20);

    // The far ends restart their links as the reset ends, so that the links come up whether or not
    // the block repeats its session, which review_both_resets judges.
    review_both_assert(1'b1);
    wait_cycles(19);
    for (int i = 0; i < 4; i++) begin
      review_relink(i);
      far_restarts_allowed[i] = 0;
    end
    wait_cycles(1);
    review_both_release();
    wait_links_up("review_both_epoch, both resets");
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_read(afq_ref_model::ADDR_DROPPED_ACKS, dropped_before, read_response);

    // W' to peer 7; a block that holds writes after the resets gets the old acknowledgment meanwhile
    flit = lane_flit(WRITE, 7);
    new_write = id_of(flit);
    send_directed(0, flit, cycle + 1);
    ack_let_go = 1'b0;
    waited = 0;
    while (!afq_tb_scoreboard::write_entry.exists(new_write)) begin
      wait_cycles(1);
      waited++;
      if (!ack_let_go && waited == 300) begin
        far_ack_release[holder] = 1;
        ack_let_go = 1'b1;
      end
      if (waited > 2 * 8192 + 600) fail("review_both_epoch: the write to peer 7 was never sent");
    end
    new_tag = {afq_ref_model::writes[new_write].epoch, 7'(afq_tb_scoreboard::write_entry[new_write])};
    $display("write %08h to peer 3 tagged %02h before both resets, write %08h to peer 7 tagged %02h after",
             old_write, old_tag, new_write, new_tag);
    waited = 0;
    while (total_pending_acks() + far_stale_slots[holder] - stale_before != 2) begin
      wait_cycles(1);
      if (++waited > 300) fail("review_both_epoch: the write to peer 7 was not taken by its far end");
    end

    flit = lane_flit(ATOMIC, 7);
    atomic_id = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(atomic_id, "review_both_epoch");
    wait_cycles(30);
    if (review_sent_edge.exists(atomic_id))
      fail($sformatf("review_both_epoch: atomic %08h to peer 7 left before any acknowledgment arrived", atomic_id));

    // the old acknowledgment, tag as W'
    if (!ack_let_go) far_ack_release[holder] = 1;
    ack_let_go = 1'b1;
    ack_edge = -1;
    waited = 0;
    while (ack_edge < 0 || cycle < ack_edge + 60) begin
      review_step();
      if (ack_edge < 0 && far_stale_slots[holder] != stale_before) ack_edge = cycle;
      if (ack_edge < 0) waited++;
      if (waited > 300) fail("review_both_epoch: the held acknowledgment was not sent");
      if (review_sent_edge.exists(atomic_id) && !afq_ref_model::writes[new_write].acked)
        fail({$sformatf("review_both_epoch: atomic %08h to peer 7 left on link %0d at edge %0d, %0d cycles after the ",
                        atomic_id, review_sent_link[atomic_id], review_sent_edge[atomic_id],
                        review_sent_edge[atomic_id] - ack_edge),
              $sformatf("acknowledgment of write %08h to peer 3 (tag %02h, from before both resets) reached link %0d, ",
                        old_write, old_tag, holder),
              $sformatf("while write %08h to peer 7 (tag %02h) was still unacknowledged", new_write, new_tag)});
    end
    reg_read(afq_ref_model::ADDR_DROPPED_ACKS, value, read_response);
    $display("DROPPED_ACKS %0d before the old acknowledgment, %0d after", dropped_before, value);
    if (value != dropped_before + 1)
      fail({$sformatf("review_both_epoch: DROPPED_ACKS went from %0d to %0d when the acknowledgment of write %08h ",
                      dropped_before, value, old_write),
            $sformatf("(tag %02h, from before both resets) arrived; it was counted for write %08h (tag %02h)",
                      old_tag, new_write, new_tag)});

    // W' acknowledged, then the atomic leaves
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    waited = 0;
    while (!review_sent_edge.exists(atomic_id)) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("review_both_epoch: atomic %08h not released after its write was acknowledged", atomic_id));
    end
    drain("review_both_epoch");
    watchdog_cycles = 12000;
  endtask

  // RELEASES DURING A LONG REPLAY
  // Link 1 replays some 300 flits after a NAK while the acknowledgments of eight writes arrive, so
  // eight atomics for link 1 become eligible with the link's VC1 credit at 15. None may leave before
  // the replay's last flit, and each must leave once afterwards, in order within its queue.
  task automatic test_review_replay_release();
    int peers[8];
    int unsigned atomic_ids[8];
    int unsigned write_ids[8];
    flit_t flit;
    int waited;
    int replayed;
    bit is_new;
    logic [9:0] seq;
    logic [9:0] replay_first;
    logic [9:0] replay_last;
    logic [9:0] replay_due;
    longint nak_edge;
    longint replay_start;
    longint replay_end;
    longint last_ack;
    for (int n = 0; n < 8; n++) peers[n] = 1 + 4 * n;
    bring_up();
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 0);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    // eight writes, then an atomic behind each
    for (int n = 0; n < 8; n++) begin
      flit = lane_flit(WRITE, peers[n]);
      write_ids[n] = id_of(flit);
      send_directed(n % 4, flit, cycle + 1);
    end
    waited = 0;
    while (total_pending_acks() != 8) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("review_replay_release: %0d of 8 writes taken", total_pending_acks()));
    end
    for (int n = 0; n < 8; n++) begin
      flit = lane_flit(ATOMIC, peers[n]);
      atomic_ids[n] = id_of(flit);
      send_directed(-1, flit, cycle + 1);
    end
    while (directed_atomic.size() != 0) wait_cycles(1);
    wait_cycles(30);
    for (int n = 0; n < 8; n++) begin
      if (review_sent_edge.exists(atomic_ids[n]))
        fail($sformatf("review_replay_release: atomic %08h left before its write was acknowledged", atomic_ids[n]));
    end

    // link 1 builds up unacknowledged flits while the lanes stream data
    far_freeze_ack[1] = 1'b1;
    for (int i = 0; i < 4; i++) begin
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{0, 0, 1, 0};
    end
    waited = 0;
    while (far_block_unacked[1] < 300) begin
      wait_cycles(1);
      if (++waited > 2000) fail($sformatf("review_replay_release: link 1 holds only %0d unacknowledged flits", far_block_unacked[1]));
    end

    // the NAK, with the eight acknowledgments let go behind it
    far_nak_drive_cycle[1] = -1;
    far_force_nak[1] = 1'b1;
    while (far_nak_drive_cycle[1] < 0) wait_cycles(1);
    nak_edge = far_nak_drive_cycle[1] + 1;
    for (int i = 0; i < 4; i++) far_ack_release[i] = far_pending_acks[i];
    $display("NAK at edge %0d with %0d flits unacknowledged on link 1 and %0d free VC1 places at its far end",
             nak_edge, far_block_unacked[1], far_size[1][ATOMIC] - far_occupancy[1][ATOMIC]);

    // every flit of link 1 from the first replayed one to the last
    replay_start = -1;
    replay_end = -1;
    replayed = 0;
    while (replay_end < 0) begin
      review_step();
      if (cycle > nak_edge + 2000) fail("review_replay_release: the replay on link 1 never ended");
      if (link_tx_valid[1] !== 1'b1) continue;
      seq = link_tx_hdr[1][9:0];
      is_new = review_new_edge[1] == cycle;
      if (replay_start < 0) begin
        if (cycle <= nak_edge || is_new) continue;
        replay_start = cycle;
        replay_first = seq;
        replay_last = review_next_seq[1] - 10'd1;
        replay_due = seq;
        $display("link 1 replays seq %0d to %0d from edge %0d, %0d cycles after the NAK", replay_first, replay_last,
                 replay_start, replay_start - nak_edge);
      end
      if (is_new)
        fail($sformatf("review_replay_release: link 1 sent new %s flit %08h (seq %0d) at edge %0d, with its replay of %0d to %0d shown up to %0d",
                       kind_of(link_tx_flit[1]) == ATOMIC ? "atomic" : "data", id_of(link_tx_flit[1]), seq, cycle,
                       replay_first, replay_last, 10'(replay_due - 10'd1)));
      if (seq != replay_due)
        fail($sformatf("review_replay_release: link 1 replayed seq %0d at edge %0d, seq %0d was due", seq, cycle, replay_due));
      replayed++;
      replay_due = replay_due + 10'd1;
      if (seq == replay_last) replay_end = cycle;
    end
    far_freeze_ack[1] = 1'b0;
    $display("link 1 replayed %0d flits, edges %0d to %0d", replayed, replay_start, replay_end);
    if (replayed < 250) fail($sformatf("review_replay_release: the replay held only %0d flits", replayed));
    last_ack = 0;
    for (int n = 0; n < 8; n++) begin
      if (!afq_ref_model::writes[write_ids[n]].acked)
        fail($sformatf("review_replay_release: write to peer %0d not acknowledged during the replay", peers[n]));
      if (afq_ref_model::writes[write_ids[n]].ack_edge > last_ack) last_ack = afq_ref_model::writes[write_ids[n]].ack_edge;
    end
    $display("the eight acknowledgments arrived by edge %0d, %0d cycles before the replay ended", last_ack, replay_end - last_ack);
    if (last_ack + afq_ref_model::ACK_TO_RELEASE >= replay_end)
      fail("review_replay_release: the atomics did not become eligible during the replay");

    // each atomic once, after the replay, in order within its queue
    waited = 0;
    for (int n = 0; n < 8; n++) begin
      while (!review_sent_edge.exists(atomic_ids[n])) begin
        wait_cycles(1);
        if (++waited > 600)
          fail($sformatf("review_replay_release: atomic %08h to peer %0d never left after the replay", atomic_ids[n], peers[n]));
      end
    end
    wait_cycles(40);
    for (int n = 0; n < 8; n++) begin
      $display("atomic %08h to peer %0d: link %0d, seq %0d, edge %0d", atomic_ids[n], peers[n],
               review_sent_link[atomic_ids[n]], review_sent_seq[atomic_ids[n]], review_sent_edge[atomic_ids[n]]);
      if (review_sent_edge[atomic_ids[n]] <= replay_end)
        fail($sformatf("review_replay_release: atomic %08h left at edge %0d, before the replay ended", atomic_ids[n],
                       review_sent_edge[atomic_ids[n]]));
      if (review_resent[atomic_ids[n]] != 0)
        fail($sformatf("review_replay_release: atomic %08h to peer %0d sent under %0d more sequence numbers",
                       atomic_ids[n], peers[n], review_resent[atomic_ids[n]]));
      if (n < 4 && review_sent_edge[atomic_ids[n]] >= review_sent_edge[atomic_ids[n + 4]])
        fail($sformatf("review_replay_release: atomic to peer %0d left after the one to peer %0d of the same queue",
                       peers[n], peers[n + 4]));
    end
    traffic_stop();
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 256);
    drain("review_replay_release");
  endtask

  // CORE RESET WITH AN ATOMIC ON ITS WAY OUT
  // An atomic with no write before it goes from the lane to link 1 with nothing in the way. The core
  // reset is made to begin at each cycle of that path in turn, once with the atomic taken at a
  // cfg_clk edge and once between two, because the loss counters are sampled on cfg_clk. Each time
  // the atomic must either have reached the link or be counted exactly once in LOST_ATOMICS or
  // LOST_FLITS. One that reached the link is no lost atomic, though LOST_FLITS counts it while it is
  // unacknowledged.
  task automatic test_review_reset_inflight();
    int peer;
    int link;
    int latency;
    int uncounted;
    int overcounted;
    int offset;
    bit at_cfg_edge;
    int atomics_added;
    int flits_added;
    flit_t flit;
    int unsigned id;
    longint accept;
    longint target;
    logic [31:0] atomics_before;
    logic [31:0] flits_before;
    logic [31:0] atomics_after;
    logic [31:0] flits_after;
    bit sent;
    peer = 1;
    link = peer % 4;
    bring_up();

    flit = lane_flit(ATOMIC, peer);
    id = id_of(flit);
    target = cycle + 4;
    send_directed(-1, flit, target);
    wait_until_accepted(id, "review_reset_inflight");
    accept = afq_ref_model::accepted_edge[id];
    while (!review_sent_edge.exists(id)) begin
      wait_cycles(1);
      if (cycle > accept + 100) fail("review_reset_inflight: the atomic did not leave");
    end
    latency = int'(review_sent_edge[id] - accept);
    $display("an atomic with no write before it shows on link %0d %0d cycles after its lane took it", link, latency);
    wait_cycles(20);

    uncounted = 0;
    overcounted = 0;
    for (int pass = 0; pass < 2 * (latency + 2); pass++) begin
      offset = pass % (latency + 2) + 1;
      at_cfg_edge = pass < latency + 2;
      reg_read(afq_ref_model::ADDR_LOST_ATOMICS, atomics_before, read_response);
      reg_read(afq_ref_model::ADDR_LOST_FLITS, flits_before, read_response);
      flit = lane_flit(ATOMIC, peer);
      id = id_of(flit);

      // cfg_clk rises at every other core edge, those of the parity of cycle while it is high
      target = cycle + 6;
      if ((target % 2 == cycle % 2) != ((cfg_clk === 1'b1) == at_cfg_edge)) target++;
      send_directed(-1, flit, target);

      // core_rst_n is low from edge target + offset
      while (cycle < target + longint'(offset) - 1) wait_cycles(1);
      if (!afq_ref_model::accepted_edge.exists(id) || afq_ref_model::accepted_edge[id] != target)
        fail($sformatf("review_reset_inflight: the atomic was not taken at edge %0d", target));
      core_reset_assert();
      afq_ref_model::core_reset_begin(0, cycle);
      wait_cycles(8);
      void'(afq_tb_scoreboard::core_reset_done());
      afq_ref_model::core_reset_end();
      core_reset_release();
      wait_links_up("review_reset_inflight");
      reg_read(afq_ref_model::ADDR_LOST_ATOMICS, atomics_after, read_response);
      reg_read(afq_ref_model::ADDR_LOST_FLITS, flits_after, read_response);
      sent = review_sent_edge.exists(id);
      atomics_added = int'(atomics_after) - int'(atomics_before);
      flits_added = int'(flits_after) - int'(flits_before);
      $display("core_rst_n low %0d cycles after the lane took atomic %08h %s: %s, LOST_ATOMICS +%0d, LOST_FLITS +%0d",
               offset, id, at_cfg_edge ? string'("at a cfg_clk edge") : string'("between cfg_clk edges"),
               sent ? $sformatf("shown on link %0d at edge %0d", review_sent_link[id], review_sent_edge[id]) : "never shown",
               atomics_added, flits_added);
      if (!sent && atomics_added == 0 && flits_added == 0) begin
        uncounted++;
        fault({$sformatf("review_reset_inflight: atomic %08h to peer %0d, taken at edge %0d with core_rst_n low from ",
                         id, peer, target),
               $sformatf("edge %0d, never reached link %0d and is counted in neither LOST_ATOMICS (%0d) nor LOST_FLITS (%0d)",
                         target + longint'(offset), link, atomics_after, flits_after)});
      end
      if (atomics_added + flits_added > 1 || (sent && atomics_added != 0)) begin
        overcounted++;
        fault({$sformatf("review_reset_inflight: atomic %08h to peer %0d, taken at edge %0d with core_rst_n low from ",
                         id, peer, target),
               $sformatf("edge %0d, %s and raised LOST_ATOMICS by %0d and LOST_FLITS by %0d",
                         target + longint'(offset), sent ? $sformatf("reached link %0d", link) : "never reached its link",
                         atomics_added, flits_added)});
      end
      wait_cycles(20);
    end
    afq_ref_model::lost_atomics = atomics_after[15:0];
    afq_ref_model::lost_flits = flits_after[15:0];
    $display("%0d of %0d reset cycles lost the atomic uncounted, %0d counted it twice or after it was sent", uncounted,
             2 * (latency + 2), overcounted);
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 60;
    wait_cycles(200);
    drain("review_reset_inflight");
  endtask

  // NAKS THAT START NO REPLAY
  // A NAK whose header fails its CRC is discarded whole, and a NAK whose acknowledgment lies outside
  // the window of unacknowledged flits is ignored like any such acknowledgment. Neither starts a
  // replay, and the transmitter must go on sending new flits within a few cycles.
  task automatic review_nak_case(int link, string what, bit bad_crc, int shift);
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [31:0] crc_before;
    logic [31:0] crc_after;
    int inits_before;
    int changes_before;
    int gaps_before;
    longint nak_edge;
    longint last_new;
    longint longest;
    longint reference;
    reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(16 * link), replays_before, read_response);
    reg_read(afq_ref_model::ADDR_LINK_CRC + 12'(16 * link), crc_before, read_response);
    inits_before = far_init_count[link];
    changes_before = block_session_changes[link];
    gaps_before = review_gap_flits[link];

    // the longest wait for a new flit before the NAK, for reference
    reference = 0;
    last_new = cycle;
    repeat (80) begin
      review_step();
      if (review_new_edge[link] == cycle) last_new = cycle;
      if (cycle - last_new > reference) reference = cycle - last_new;
    end

    if (bad_crc) far_lose_nak[link] = 1;
    review_shift_nak(link, shift);
    far_nak_drive_cycle[link] = -1;
    far_force_nak[link] = 1'b1;
    while (far_nak_drive_cycle[link] < 0) review_step();
    nak_edge = far_nak_drive_cycle[link] + 1;

    longest = 0;
    last_new = nak_edge;
    while (cycle < nak_edge + 80) begin
      review_step();
      if (review_new_edge[link] == cycle) last_new = cycle;
      if (cycle - last_new > longest) longest = cycle - last_new;
    end
    reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(16 * link), replays_after, read_response);
    reg_read(afq_ref_model::ADDR_LINK_CRC + 12'(16 * link), crc_after, read_response);
    $display("%s on link %0d at edge %0d: longest wait for a new flit %0d cycles (%0d before), replays +%0d, CRC errors +%0d",
             what, link, nak_edge, longest, reference, replays_after - replays_before, crc_after - crc_before);
    if (longest > 24 || review_new_edge[link] < nak_edge + 64)
      fail($sformatf("review_nak_edges: after %s link %0d sent no new flit for %0d cycles, the lanes streaming",
                     what, link, cycle - review_new_edge[link] > longest ? cycle - review_new_edge[link] : longest));
    if (replays_after != replays_before)
      fail($sformatf("review_nak_edges: %s started %0d replays on link %0d", what, replays_after - replays_before, link));
    if (review_gap_flits[link] != gaps_before)
      fail($sformatf("review_nak_edges: after %s link %0d sent %0d flits numbered beyond its next new one", what, link,
                     review_gap_flits[link] - gaps_before));
    if (far_init_count[link] != inits_before || block_session_changes[link] != changes_before || far_state[link] != 2)
      fail($sformatf("review_nak_edges: link %0d restarted after %s", link, what));
    if (bad_crc && crc_after != crc_before + 1)
      fail($sformatf("review_nak_edges: LINK%0d_CRC rose by %0d for one corrupted header", link, crc_after - crc_before));
  endtask

  task automatic test_review_nak_edges();
    int link;
    link = 2;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{2, 1, 3, 0};
    end
    wait_cycles(200);
    review_nak_case(link, "a NAK whose header fails its CRC", 1'b1, 0);
    review_nak_case(link, "a NAK acknowledging 300 flits beyond the window", 1'b0, 300);
    review_nak_case(link, "a NAK acknowledging from 300 flits behind the window", 1'b0, -300);
    drain("review_nak_edges");
  endtask

  // TEST SELECTION
  initial begin
    int order;
    wait (selected);
    if (planned("review_reset_fence")) begin
      order = plan_index("review_reset_fence");
      wait (turn == order);
      test_review_reset_fence();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_both_resets")) begin
      order = plan_index("review_both_resets");
      wait (turn == order);
      test_review_both_resets();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_both_epoch")) begin
      order = plan_index("review_both_epoch");
      wait (turn == order);
      test_review_both_epoch();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_replay_release")) begin
      order = plan_index("review_replay_release");
      wait (turn == order);
      test_review_replay_release();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_reset_inflight")) begin
      order = plan_index("review_reset_inflight");
      wait (turn == order);
      test_review_reset_inflight();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_nak_edges")) begin
      order = plan_index("review_nak_edges");
      wait (turn == order);
      test_review_nak_edges();
      next_test();
    end
  end
