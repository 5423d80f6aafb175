  // REVIEW CASES OF THE TRACKER AND THE HOLD QUEUE
  localparam int REVIEW_ENTRIES = 48;

  // The expiry hold shows at the lanes' ready[0] five cycles before the boundary that raised it.
  localparam longint REVIEW_HOLD_LEAD = 5;

  // WRITE TAGS AT THE LINK PORTS
  bit review_watch_tags;
  int review_write_entry[int unsigned];
  int review_write_link[int unsigned];
  longint review_atomic_edge[int unsigned];

  always @(negedge core_clk) begin
    int unsigned id;
    if (review_watch_tags && started && core_reset_cycle < 0) begin
      for (int i = 0; i < 4; i++) begin
        if (link_tx_valid[i] === 1'b1 && kind_of(link_tx_flit[i]) == WRITE) begin
          id = id_of(link_tx_flit[i]);
          if (int'(link_tx_flit[i][20:14]) >= REVIEW_ENTRIES)
            fault($sformatf("write %08h to peer %0d leaves link %0d tagged entry %0d, the tracker has %0d entries", id,
                            peer_of(link_tx_flit[i]), i, link_tx_flit[i][20:14], REVIEW_ENTRIES));
          if (!review_write_entry.exists(id)) begin
            review_write_entry[id] = int'(link_tx_flit[i][20:14]);
            review_write_link[id] = i;
          end
        end
        if (link_tx_valid[i] === 1'b1 && kind_of(link_tx_flit[i]) == ATOMIC) begin
          id = id_of(link_tx_flit[i]);
          if (!review_atomic_edge.exists(id)) review_atomic_edge[id] = cycle;
        end
      end
    end
  end

  // HELPERS
  task automatic review_wait_until(longint target);
    while (cycle < target) wait_cycles(1);
  endtask

  task automatic review_read(logic [11:0] address, output logic [31:0] value);
    reg_read(address, value, read_response);
  endtask

  // a write that the far end has taken; its acknowledgment is held or, with lose_ack, never sent
  task automatic review_send_write(int lane, int peer, bit lose_ack, output int unsigned id, input longint not_before = -1);
    flit_t flit;
    int waited;
    for (int i = 0; i < 4; i++) far_lose_ack_pct[i] = lose_ack ? 100 : 0;
    flit = lane_flit(WRITE, peer);
    id = id_of(flit);
    send_directed(lane, flit, (not_before < 0) ? cycle + 1 : not_before);
    if (not_before > cycle) review_wait_until(not_before - 1);
    wait_until_accepted(id, $sformatf("write to peer %0d", peer));
    waited = 0;
    while (afq_tb_scoreboard::pending.exists(id)) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("write %08h to peer %0d was not taken by a far end", id, peer));
    end
    wait_cycles(1);
    for (int i = 0; i < 4; i++) far_lose_ack_pct[i] = 0;
    if (lose_ack) afq_ref_model::writes_lost(peer);
  endtask

  function automatic int review_holder();
    for (int i = 0; i < 4; i++) if (far_pending_acks[i] != 0) return i;
    return -1;
  endfunction

  // wait for ready[0] to rise on some lane, at most limit cycles
  task automatic review_wait_writes_open(int limit, output longint opened);
    int waited;
    waited = 0;
    while (writes_blocked()) begin
      wait_cycles(1);
      if (++waited > limit) begin
        opened = -1;
        return;
      end
    end
    opened = cycle;
  endtask

  // The first expiry of a lost write shows where the period boundaries fall. The entry is freed
  // again before the task returns.
  task automatic review_find_boundary(int peer, int fence_timeout, output longint boundary);
    int unsigned id;
    longint taken;
    longint opened;
    review_send_write(0, peer, 1'b1, id);
    taken = cycle;
    mark_ready0();
    while (ready0_first_low < 0) begin
      wait_cycles(1);
      if (cycle > taken + 2 * fence_timeout + 64)
        fail($sformatf("the entry of peer %0d did not expire %0d cycles after its write, FENCE_TIMEOUT %0d", peer,
                       cycle - taken, fence_timeout));
    end
    boundary = ready0_first_low + REVIEW_HOLD_LEAD;
    ready0_mark = -1;
    afq_ref_model::entry_expired();
    review_wait_writes_open(2 * fence_timeout + 64, opened);
    if (opened < 0) fail($sformatf("writes still held %0d cycles after the entry of peer %0d expired", cycle - boundary, peer));
    afq_tb_scoreboard::writes_written_off(peer, opened);
  endtask

  // TRACKER AT 44 ENTRIES WITH FOUR NEW PEERS ON EVERY LANE
  // Acknowledgments are withheld and 44 peers take entries. Each lane then keeps a new peer ready
  // behind another, so every cycle with ready[0] brings four lookups of new peers.
  task automatic test_review_ack_pool();
    int unsigned new_ids[4][$];
    int unsigned last_write;
    int unsigned atomic_id;
    flit_t flit;
    logic [31:0] status;
    int used_peak;
    int accepted;
    int waited;
    int low_run;
    longint last_edge;
    bring_up();
    watchdog_cycles = 15000;
    review_watch_tags = 1'b1;
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    // 44 peers
    for (int n = 0; n < 44; n++) begin
      send_directed(n % 4, lane_flit(WRITE, 100 + n), cycle + 1);
    end
    waited = 0;
    while (total_pending_acks() != 44) begin
      wait_cycles(1);
      if (++waited > 500) fail($sformatf("review_ack_pool: far ends hold %0d of 44 acknowledgments", total_pending_acks()));
    end
    review_read(afq_ref_model::ADDR_STATUS, status);
    $display("review_ack_pool: 44 peers filled at cycle %0d, STATUS %h", cycle, status);
    if (status[14:8] != 7'd44) fail($sformatf("review_ack_pool: STATUS shows %0d entries in use, 44 expected", status[14:8]));

    // eight new peers queued on every lane
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 8; k++) begin
        flit = lane_flit(WRITE, 200 + 8 * lane + k);
        new_ids[lane].push_back(id_of(flit));
        send_directed(lane, flit, cycle + 1);
      end
    end
    used_peak = 0;
    repeat (24) begin
      review_read(afq_ref_model::ADDR_STATUS, status);
      if (int'(status[14:8]) > used_peak) used_peak = int'(status[14:8]);
      if (status[14:8] > 7'(REVIEW_ENTRIES))
        fault($sformatf("review_ack_pool: STATUS shows %0d entries in use, the tracker has %0d", status[14:8],
                        REVIEW_ENTRIES));
    end
    accepted = 0;
    last_edge = -1;
    for (int k = 0; k < 8; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (afq_ref_model::writes.exists(new_ids[lane][k])) begin
          accepted++;
          if (afq_ref_model::writes[new_ids[lane][k]].accept_edge >= last_edge) begin
            last_edge = afq_ref_model::writes[new_ids[lane][k]].accept_edge;
            last_write = new_ids[lane][k];
          end
        end
      end
    end
    $display("review_ack_pool: %0d new peers accepted after the fill, STATUS peak %0d entries, outstanding peers %0d",
             accepted, used_peak, afq_ref_model::outstanding_peers());
    if (accepted > REVIEW_ENTRIES - 44)
      fault($sformatf("review_ack_pool: %0d new peers accepted with 44 of %0d entries in use", accepted, REVIEW_ENTRIES));
    if (accepted == 0) fault("review_ack_pool: no new peer accepted with four entries free");
    review_read(afq_ref_model::ADDR_STATUS, status);
    if (int'(status[14:8]) != afq_ref_model::outstanding_peers())
      fault($sformatf("review_ack_pool: STATUS shows %0d entries in use for %0d peers outstanding", status[14:8],
                      afq_ref_model::outstanding_peers()));

    // an atomic to the last peer accepted waits for that write
    flit = lane_flit(ATOMIC, afq_ref_model::writes[last_write].peer);
    atomic_id = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(atomic_id, "review_ack_pool atomic");
    wait_cycles(80);
    if (afq_ref_model::released_edge.exists(atomic_id))
      fault($sformatf("review_ack_pool: atomic to peer %0d left at edge %0d with its write unacknowledged",
                      afq_ref_model::writes[last_write].peer, afq_ref_model::released_edge[atomic_id]));

    // acknowledgments
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    waited = 0;
    while (!afq_ref_model::released_edge.exists(atomic_id)) begin
      wait_cycles(1);
      if (++waited > 600) fail("review_ack_pool: the atomic did not leave after the acknowledgments");
    end
    drain("review_ack_pool, fill");
    reg_expect(afq_ref_model::ADDR_DROPPED_ACKS, 32'd0, "DROPPED_ACKS");
    reg_expect(afq_ref_model::ADDR_STATUS, 32'h0000_000F, "STATUS");

    // every lane writes a new peer in every cycle from an empty tracker
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{1, 0, 0, 0};
    end
    fab_peer_low = 400;
    fab_peer_count = 600;
    fab_distinct_peers = 1'b1;
    low_run = 0;
    waited = 0;
    while (low_run < 60) begin
      wait_cycles(1);
      low_run = writes_blocked() ? low_run + 1 : 0;
      if (++waited > 2000) fail("review_ack_pool: ready[0] never fell with every lane writing new peers");
    end
    review_read(afq_ref_model::ADDR_STATUS, status);
    $display("review_ack_pool: streaming stopped with %0d peers outstanding, STATUS %h", afq_ref_model::outstanding_peers(),
             status);
    if (int'(status[14:8]) != afq_ref_model::outstanding_peers() || status[14:8] > 7'(REVIEW_ENTRIES))
      fault($sformatf("review_ack_pool: STATUS shows %0d entries in use for %0d peers outstanding", status[14:8],
                      afq_ref_model::outstanding_peers()));
    if (afq_ref_model::outstanding_peers() > REVIEW_ENTRIES)
      fault($sformatf("review_ack_pool: %0d peers outstanding with %0d entries", afq_ref_model::outstanding_peers(),
                      REVIEW_ENTRIES));
    fab_distinct_peers = 1'b0;
    drain("review_ack_pool, stream");
    reg_expect(afq_ref_model::ADDR_DROPPED_ACKS, 32'd0, "DROPPED_ACKS");
    reg_expect(afq_ref_model::ADDR_STATUS, 32'h0000_000F, "STATUS");
    review_watch_tags = 1'b0;
  endtask

  // AN ATOMIC WITH NO EARLIER WRITE AND A LATER WRITE WHOSE ACKNOWLEDGMENT IS LOST
  // Queue 5 holds A21 and right behind it A5; queue 6 holds A22, four more atomics to peer 22 and then
  // A6. Writes to peers 5 and 6 follow the atomics and their acknowledgments are lost. A5 and A6
  // had no write to wait for, so both must leave on their links when the entries expire.
  task automatic test_review_late_write();
    int fence_timeout;
    int unsigned head_writes[2];
    int unsigned late_writes[2];
    int unsigned late_atomics[2];
    flit_t flit;
    longint late_taken;
    longint deadline;
    longint opened;
    logic [31:0] discarded;
    logic [31:0] expired;
    int waited;
    fence_timeout = 256;
    bring_up();
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    // writes that hold the heads
    review_send_write(0, 21, 1'b0, head_writes[0]);
    review_send_write(0, 22, 1'b0, head_writes[1]);

    // atomics
    send_directed(-1, lane_flit(ATOMIC, 21), cycle + 1);
    flit = lane_flit(ATOMIC, 5);
    late_atomics[0] = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    for (int n = 0; n < 5; n++) send_directed(-1, lane_flit(ATOMIC, 22), cycle + 1);
    flit = lane_flit(ATOMIC, 6);
    late_atomics[1] = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(late_atomics[1], "review_late_write atomics");
    wait_cycles(10);
    if (afq_ref_model::queue_depth(5) != 2 || afq_ref_model::queue_depth(6) != 6)
      fail($sformatf("review_late_write: queues 5 and 6 hold %0d and %0d atomics", afq_ref_model::queue_depth(5),
                     afq_ref_model::queue_depth(6)));

    // later writes to peers 5 and 6, acknowledgments lost
    review_send_write(1, 5, 1'b1, late_writes[0]);
    review_send_write(2, 6, 1'b1, late_writes[1]);
    late_taken = cycle;
    $display("review_late_write: writes to peers 5 and 6 taken by cycle %0d, after the atomics", late_taken);

    // the heads' writes are acknowledged
    for (int i = 0; i < 4; i++) far_ack_release[i] = far_pending_acks[i];
    waited = 0;
    while (!afq_ref_model::writes[head_writes[0]].acked || !afq_ref_model::writes[head_writes[1]].acked) begin
      wait_cycles(1);
      if (++waited > 300) fail("review_late_write: the heads' writes were not acknowledged");
    end

    // both entries expire by 2 FENCE_TIMEOUT after their writes
    mark_ready0();
    deadline = late_taken + 2 * fence_timeout + 64;
    review_wait_until(deadline);
    $display("review_late_write: writes held from cycle %0d for the expiry", ready0_first_low);
    ready0_mark = -1;
    review_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, discarded);
    review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, expired);
    $display("review_late_write: at cycle %0d EXPIRED_ENTRIES %0d, DISCARDED_ATOMICS %0d", cycle, expired[15:0],
             discarded[15:0]);
    for (int k = 0; k < 2; k++) begin
      if (afq_ref_model::released_edge.exists(late_atomics[k]))
        $display("review_late_write: atomic %08h to peer %0d left link %0d at edge %0d", late_atomics[k], 5 + k,
                 (5 + k) % 4, afq_ref_model::released_edge[late_atomics[k]]);
      else
        fault($sformatf("review_late_write: atomic %08h to peer %0d, accepted at edge %0d before any write to its peer, never left link %0d (DISCARDED_ATOMICS %0d, EXPIRED_ENTRIES %0d)",
                        late_atomics[k], 5 + k, afq_ref_model::accepted_edge[late_atomics[k]], (5 + k) % 4,
                        discarded[15:0], expired[15:0]));
    end
    if (discarded[15:0] != 16'd0)
      fault($sformatf("review_late_write: DISCARDED_ATOMICS reads %0d, 0 expected", discarded[15:0]));

    // the model follows the block, so the rest drains
    for (int k = 0; k < 2; k++) begin
      if (!afq_ref_model::released_edge.exists(late_atomics[k]) && afq_ref_model::atomics.exists(late_atomics[k]))
        afq_ref_model::discard(late_atomics[k]);
    end
    afq_tb_scoreboard::collect_discards();
    review_wait_writes_open(4 * fence_timeout, opened);
    if (opened < 0) fail("review_late_write: writes still held after the entries of peers 5 and 6 expired");
    afq_tb_scoreboard::writes_written_off(5, opened);
    afq_tb_scoreboard::writes_written_off(6, opened);
    drain("review_late_write");
  endtask

  // A FAR END THAT STAYS DOWN
  // Link 1's far end resets with the acknowledgment of a write to peer 9 and then sends only bad
  // cycles for 2,500 cycles. An atomic to peer 25 waits in queue 9 for link 1. Writes over links 0, 2
  // and 3 must go on once peer 9's entry may be freed, and again later with HEAD_WAIT alone.
  task automatic test_review_dead_link();
    int fence_timeout;
    int head_wait;
    int down_cycles;
    int unsigned lost_write;
    int unsigned atomic_id;
    int unsigned probe[$];
    int probe_lane[$];
    flit_t flit;
    longint link_down;
    longint link_back;
    longint expired_at;
    longint deadline;
    longint opened;
    logic [31:0] value;
    int waited;
    int held;
    int longest;
    int run;
    longint first_low;
    fence_timeout = 256;
    head_wait = 64;
    down_cycles = 2500;
    bring_up();
    watchdog_cycles = 20000;
    review_watch_tags = 1'b1;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    // a write to peer 9 on link 1, then link 1's far end resets and stays unheard
    review_send_write(1, 9, 1'b0, lost_write);
    if (far_pending_acks[1] != 1) fail("review_dead_link: the write to peer 9 did not go out on link 1");
    far_mute_on_restart[1] = 1'b1;
    far_reset_request[1] = 1'b1;
    afq_ref_model::writes_lost(9);
    waited = 0;
    while (!far_mute[1]) begin
      wait_cycles(1);
      if (++waited > 200) fail("review_dead_link: link 1 did not restart");
    end
    link_down = cycle;

    // an atomic to peer 25 in queue 9
    flit = lane_flit(ATOMIC, 25);
    atomic_id = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(atomic_id, "review_dead_link atomic");
    $display("review_dead_link: link 1 down from cycle %0d, atomic to peer 25 accepted at edge %0d", link_down,
             afq_ref_model::accepted_edge[atomic_id]);

    // peer 9's entry expires
    mark_ready0();
    while (ready0_first_low < 0) begin
      wait_cycles(1);
      if (cycle > link_down + 2 * fence_timeout + 64) fail("review_dead_link: peer 9's entry did not expire");
    end
    expired_at = ready0_first_low;
    ready0_mark = -1;
    afq_ref_model::entry_expired();
    review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, value);
    if (value[15:0] != 16'd1) fail($sformatf("review_dead_link: EXPIRED_ENTRIES reads %0d, 1 expected", value[15:0]));

    // writes on lanes 0, 2 and 3
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 1) continue;
      flit = lane_flit(WRITE, 40 + lane);
      probe.push_back(id_of(flit));
      probe_lane.push_back(lane);
      send_directed(lane, flit, cycle + 1);
    end
    deadline = expired_at + 2 * fence_timeout + 64;
    review_wait_until(deadline);
    foreach (probe[k]) begin
      if (!afq_ref_model::writes.exists(probe[k]))
        fault($sformatf("review_dead_link: write to peer %0d on lane %0d not accepted by cycle %0d, peer 9's entry expired at %0d and link 1 is down since %0d",
                        40 + probe_lane[k], probe_lane[k], cycle, expired_at, link_down));
      else if (!review_write_link.exists(probe[k]) || review_write_link[probe[k]] == 1)
        fault($sformatf("review_dead_link: write to peer %0d accepted at edge %0d did not leave on links 0, 2 or 3 by cycle %0d",
                        40 + probe_lane[k], afq_ref_model::writes[probe[k]].accept_edge, cycle));
    end

    // link 1 comes back
    review_wait_until(link_down + longint'(down_cycles));
    far_mute[1] = 1'b0;
    wait_links_up("review_dead_link");
    link_back = cycle;
    waited = 0;
    while (!afq_ref_model::released_edge.exists(atomic_id)) begin
      wait_cycles(1);
      if (++waited > 300) fail("review_dead_link: the atomic to peer 25 did not leave once link 1 was up");
    end
    review_wait_writes_open(4 * fence_timeout, opened);
    if (opened < 0) fail("review_dead_link: writes still held after link 1 came back");
    $display("review_dead_link: expired at %0d, link 1 back at %0d, atomic left at %0d, writes accepted again from %0d",
             expired_at, link_back, afq_ref_model::released_edge[atomic_id], opened);
    $display("FIGURE review_expired_write_hold_cycles %0d", opened - expired_at);
    afq_tb_scoreboard::writes_written_off(9, opened);
    foreach (probe[k]) begin
      if (afq_ref_model::writes.exists(probe[k]) && afq_ref_model::writes[probe[k]].accept_edge < link_back)
        $display("review_dead_link: write to peer %0d accepted at edge %0d while link 1 was down", 40 + probe_lane[k],
                 afq_ref_model::writes[probe[k]].accept_edge);
    end
    drain("review_dead_link, expiry");

    // HEAD_WAIT alone, with no write lost
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, 0);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, head_wait);
    far_mute_on_restart[1] = 1'b1;
    far_reset_request[1] = 1'b1;
    waited = 0;
    while (!far_mute[1]) begin
      wait_cycles(1);
      if (++waited > 200) fail("review_dead_link: link 1 did not restart");
    end
    link_down = cycle;
    flit = lane_flit(ATOMIC, 25);
    atomic_id = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(atomic_id, "review_dead_link atomic");

    // a write on lanes 0, 2 and 3 every 50 cycles for 1,000 cycles
    probe.delete();
    probe_lane.delete();
    held = 0;
    longest = 0;
    run = 0;
    first_low = -1;
    for (int n = 0; n < 1000; n++) begin
      if (n % 50 == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane == 1) continue;
          flit = lane_flit(WRITE, 40 + lane + 4 * (n / 50));
          probe.push_back(id_of(flit));
          probe_lane.push_back(lane);
          send_directed(lane, flit, cycle + 1);
        end
      end
      wait_cycles(1);
      if (writes_blocked()) begin
        if (first_low < 0) first_low = cycle;
        held++;
        run++;
        if (run > longest) longest = run;
      end else begin
        run = 0;
      end
    end
    $display("review_dead_link: HEAD_WAIT %0d, link 1 down from %0d, atomic accepted at %0d: ready[0] low on every lane from %0d, %0d of 1000 cycles, longest run %0d",
             head_wait, link_down, afq_ref_model::accepted_edge[atomic_id], first_low, held, longest);
    waited = 0;
    foreach (probe[k]) if (!afq_ref_model::writes.exists(probe[k])) waited++;
    if (longest > 2 * head_wait)
      fault($sformatf("review_dead_link: with HEAD_WAIT %0d and no write outstanding, ready[0] low on every lane for %0d cycles while the atomic to peer 25 waits for link 1 (%0d of %0d writes on lanes 0, 2 and 3 not accepted)",
                      head_wait, longest, waited, probe.size()));
    far_mute[1] = 1'b0;
    wait_links_up("review_dead_link, head wait");
    link_back = cycle;
    waited = 0;
    while (!afq_ref_model::released_edge.exists(atomic_id)) begin
      wait_cycles(1);
      if (++waited > 300) fail("review_dead_link: the atomic to peer 25 did not leave once link 1 was up");
    end
    $display("review_dead_link: link 1 back at %0d, atomic left at %0d", link_back, afq_ref_model::released_edge[atomic_id]);
    review_watch_tags = 1'b0;
    drain("review_dead_link, head wait");
  endtask

  // FENCE_TIMEOUT WRITTEN TO 0 WHILE AN ENTRY IS EXPIRED
  // Peer 3's entry expires with a write W whose acknowledgment comes 110 cycles after the expiry,
  // within FENCE_TIMEOUT of W. FENCE_TIMEOUT goes to 0 ten cycles after the expiry. New peers and
  // an atomic to each follow; W's acknowledgment must be dropped and no atomic may leave before its
  // own write is acknowledged.
  task automatic test_review_timeout_change();
    int fence_timeout;
    longint boundary;
    longint first;
    longint expiry;
    longint opened;
    longint late_ack;
    int unsigned lost_write;
    int unsigned late_write;
    int unsigned new_writes[$];
    int unsigned new_atomics[$];
    int entry;
    int holder;
    int waited;
    bit ack_sent;
    bit atomics_sent;
    flit_t flit;
    logic [31:0] dropped;
    fence_timeout = 256;
    bring_up();
    watchdog_cycles = 15000;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_watch_tags = 1'b1;
    afq_tb_scoreboard::soft_order = 1'b1;
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    review_find_boundary(40, fence_timeout, boundary);

    // a lost write takes peer 3's entry just after a boundary
    first = boundary;
    while (first < cycle + 16) first += longint'(fence_timeout);
    review_send_write(0, 3, 1'b1, lost_write, first + 2);
    entry = review_write_entry[lost_write];
    expiry = first + 2 * fence_timeout;

    // W, 50 cycles before the expiry
    review_send_write(0, 3, 1'b0, late_write, expiry - 50);
    holder = review_holder();
    $display("review_timeout_change: peer 3 holds entry %0d, lost write at edge %0d, W at edge %0d on link %0d, expiry due at %0d",
             entry, afq_ref_model::writes[lost_write].accept_edge, afq_ref_model::writes[late_write].accept_edge,
             holder, expiry);
    if (review_write_entry[late_write] != entry)
      fail($sformatf("review_timeout_change: W took entry %0d, peer 3 holds %0d", review_write_entry[late_write], entry));
    if (holder < 0) fail("review_timeout_change: no far end holds W's acknowledgment");
    mark_ready0();
    while (ready0_first_low < 0) begin
      wait_cycles(1);
      if (cycle > expiry + 16) fail($sformatf("review_timeout_change: peer 3's entry did not expire by cycle %0d", cycle));
    end
    ready0_mark = -1;
    afq_ref_model::entry_expired();

    // FENCE_TIMEOUT to 0
    review_wait_until(expiry + 10);
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, 0);
    $display("review_timeout_change: FENCE_TIMEOUT written to 0 by cycle %0d", cycle);

    // eight new peers and an atomic to each; W's acknowledgment goes 110 cycles after the expiry
    for (int n = 0; n < 8; n++) begin
      flit = lane_flit(WRITE, 7 + n);
      new_writes.push_back(id_of(flit));
      send_directed(n % 4, flit, cycle + 1);
    end
    opened = -1;
    ack_sent = 1'b0;
    atomics_sent = 1'b0;
    waited = 0;
    while (!ack_sent || !atomics_sent) begin
      if (opened < 0 && !writes_blocked()) begin
        opened = cycle;
        afq_tb_scoreboard::writes_written_off(3, opened);
      end
      if (!ack_sent && cycle >= expiry + 110) begin
        far_ack_release[holder] = 1;
        ack_sent = 1'b1;
      end
      if (!atomics_sent) begin
        atomics_sent = 1'b1;
        foreach (new_writes[n]) if (!afq_ref_model::writes.exists(new_writes[n])) atomics_sent = 1'b0;
        if (atomics_sent) begin
          for (int n = 0; n < 8; n++) begin
            flit = lane_flit(ATOMIC, 7 + n);
            new_atomics.push_back(id_of(flit));
            send_directed(-1, flit, cycle + 1);
          end
        end
      end
      wait_cycles(1);
      if (++waited > 4000) fail("review_timeout_change: the new peers were not accepted within 4000 cycles");
    end
    $display("review_timeout_change: writes accepted again from cycle %0d", opened);
    foreach (new_atomics[n]) wait_until_accepted(new_atomics[n], "review_timeout_change atomic");
    foreach (new_writes[n]) begin
      if (review_write_entry.exists(new_writes[n]) && review_write_entry[new_writes[n]] == entry)
        $display("review_timeout_change: write to peer %0d accepted at edge %0d took entry %0d", 7 + n,
                 afq_ref_model::writes[new_writes[n]].accept_edge, entry);
    end
    waited = 0;
    while (!afq_ref_model::writes[late_write].acked) begin
      wait_cycles(1);
      if (++waited > 100) fail("review_timeout_change: W's acknowledgment was not sent");
    end
    late_ack = afq_ref_model::writes[late_write].ack_edge;
    if (late_ack >= afq_ref_model::writes[late_write].accept_edge + longint'(fence_timeout))
      fail("review_timeout_change: W's acknowledgment came later than FENCE_TIMEOUT");
    wait_cycles(40);
    review_read(afq_ref_model::ADDR_DROPPED_ACKS, dropped);
    $display("review_timeout_change: W acknowledged at edge %0d, %0d cycles after it was accepted; DROPPED_ACKS %0d",
             late_ack, late_ack - afq_ref_model::writes[late_write].accept_edge, dropped[15:0]);
    if (dropped[15:0] != 16'd1)
      fault($sformatf("review_timeout_change: W's acknowledgment to expired entry %0d at edge %0d was not dropped, DROPPED_ACKS reads %0d",
                      entry, late_ack, dropped[15:0]));
    foreach (new_atomics[n]) begin
      if (review_atomic_edge.exists(new_atomics[n]))
        fault($sformatf("review_timeout_change: atomic to peer %0d left at edge %0d, %0d cycles after W's acknowledgment, before its own write (edge %0d) was acknowledged",
                        7 + n, review_atomic_edge[new_atomics[n]], review_atomic_edge[new_atomics[n]] - late_ack,
                        afq_ref_model::writes[new_writes[n]].accept_edge));
    end

    // the new peers' acknowledgments
    review_wait_until(expiry + 300);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    wait_cycles(200);
    review_read(afq_ref_model::ADDR_DROPPED_ACKS, dropped);
    $display("review_timeout_change: DROPPED_ACKS %0d after every acknowledgment", dropped[15:0]);
    if (dropped[15:0] != 16'd1)
      fault($sformatf("review_timeout_change: DROPPED_ACKS reads %0d after every acknowledgment, 1 expected", dropped[15:0]));
    afq_tb_scoreboard::soft_order = 1'b0;
    review_watch_tags = 1'b0;
    if (fail_count == 0) drain("review_timeout_change");
  endtask

  // EIGHTEEN ENTRIES EXPIRE AT ONE BOUNDARY
  // Ten writes lose their acknowledgments and eight more are acknowledged only after the expiry,
  // all taken in one period. The eight late acknowledgments reach the tracker in one cycle.
  task automatic test_review_expire_many();
    int fence_timeout;
    longint boundary;
    longint first;
    longint opened;
    int unsigned lost[$];
    int unsigned late[$];
    flit_t flit;
    logic [31:0] value;
    int waited;
    fence_timeout = 256;
    bring_up();
    watchdog_cycles = 15000;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    review_find_boundary(40, fence_timeout, boundary);

    // ten lost, just after a boundary
    first = boundary;
    while (first < cycle + 16) first += longint'(fence_timeout);
    for (int i = 0; i < 4; i++) far_lose_ack_pct[i] = 100;
    for (int n = 0; n < 10; n++) begin
      flit = lane_flit(WRITE, 60 + n);
      lost.push_back(id_of(flit));
      send_directed(n % 4, flit, first + 4);
    end
    waited = 0;
    while (afq_ref_model::writes.num() < 11 || afq_tb_scoreboard::outstanding() != 0) begin
      wait_cycles(1);
      if (++waited > 400) fail("review_expire_many: the lost writes were not taken");
    end
    wait_cycles(1);
    for (int i = 0; i < 4; i++) far_lose_ack_pct[i] = 0;
    for (int n = 0; n < 10; n++) afq_ref_model::writes_lost(60 + n);

    // eight held, two on each link
    for (int n = 0; n < 8; n++) begin
      flit = lane_flit(WRITE, 80 + n);
      late.push_back(id_of(flit));
      send_directed(n % 4, flit, cycle + 1);
    end
    waited = 0;
    while (total_pending_acks() != 8) begin
      wait_cycles(1);
      if (++waited > 400) fail($sformatf("review_expire_many: far ends hold %0d of 8 acknowledgments", total_pending_acks()));
    end
    $display("review_expire_many: 18 peers taken between edges %0d and %0d, boundary at %0d", first + 4, cycle, first);
    if (cycle >= first + longint'(fence_timeout) - 16) fail("review_expire_many: the writes did not fit in one period");
    for (int i = 0; i < 4; i++)
      if (far_pending_acks[i] != 2) $display("review_expire_many: far end %0d holds %0d acknowledgments", i, far_pending_acks[i]);

    // no expiry at the first boundary, all at the second
    review_wait_until(first + longint'(fence_timeout) + 20);
    review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, value);
    if (value[15:0] != 16'd1)
      fault($sformatf("review_expire_many: EXPIRED_ENTRIES reads %0d one boundary after the writes, 1 expected", value[15:0]));
    review_wait_until(first + 2 * fence_timeout + 20);
    review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, value);
    $display("review_expire_many: EXPIRED_ENTRIES %0d at cycle %0d", value[15:0], cycle);
    if (value[15:0] != 16'd19)
      fault($sformatf("review_expire_many: EXPIRED_ENTRIES reads %0d after 18 entries expired at one boundary, 19 expected",
                      value[15:0]));
    review_read(afq_ref_model::ADDR_STATUS, value);
    if (value[28] !== 1'b1) fault($sformatf("review_expire_many: STATUS %h with entries expired", value));
    for (int n = 0; n < 18; n++) afq_ref_model::entry_expired();

    // the eight late acknowledgments in one cycle
    for (int i = 0; i < 4; i++) far_ack_release[i] = far_pending_acks[i];
    waited = 0;
    while (total_pending_acks() != 0) begin
      wait_cycles(1);
      if (++waited > 100) fail("review_expire_many: the late acknowledgments were not sent");
    end
    foreach (late[n]) $display("review_expire_many: late acknowledgment of peer %0d at edge %0d", 80 + n,
                               afq_ref_model::writes[late[n]].ack_edge);
    wait_cycles(40);
    review_read(afq_ref_model::ADDR_DROPPED_ACKS, value);
    $display("review_expire_many: DROPPED_ACKS %0d", value[15:0]);
    if (value[15:0] != 16'd8)
      fault($sformatf("review_expire_many: DROPPED_ACKS reads %0d after 8 acknowledgments of expired entries, 8 expected",
                      value[15:0]));
    review_wait_writes_open(4 * fence_timeout, opened);
    if (opened < 0) fail("review_expire_many: writes still held after the entries expired");
    for (int n = 0; n < 10; n++) afq_tb_scoreboard::writes_written_off(60 + n, opened);
    reg_check(afq_ref_model::ADDR_EXPIRED_ENTRIES);
    drain("review_expire_many");
  endtask

  // DISPATCH
  initial begin
    int order;
    wait (selected);
    if (planned("review_ack_pool")) begin
      order = plan_index("review_ack_pool");
      wait (turn == order);
      test_review_ack_pool();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_late_write")) begin
      order = plan_index("review_late_write");
      wait (turn == order);
      test_review_late_write();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_dead_link")) begin
      order = plan_index("review_dead_link");
      wait (turn == order);
      test_review_dead_link();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_timeout_change")) begin
      order = plan_index("review_timeout_change");
      wait (turn == order);
      test_review_timeout_change();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_expire_many")) begin
      order = plan_index("review_expire_many");
      wait (turn == order);
      test_review_expire_many();
      next_test();
    end
  end
