  // REVIEW CASES OF FENCE_TIMEOUT WRITES
  // The case is timed from the tracker's period count, read by hierarchy, because the cycle in
  // which a register write reaches the tracker decides it.

  // TRACKER TRACE AROUND A SHORTENED PERIOD
  bit review_timeout_watch;
  int review_timeout_entry;
  longint review_meet_first;
  int review_meet_count;

  always @(negedge core_clk) begin
    int e;
    if (review_timeout_watch && started && core_reset_cycle < 0) begin
      e = review_timeout_entry;
      $display("review_timeout_lowered: cycle %0d period %0d of %0d near %0b boundary %0b at risk %0b expire %0b expired %0b hold %0b ready0 %0b lookup hit %0b count %0d",
               cycle, dut.u_tracker.period_q, dut.u_tracker.period_len_q, dut.u_tracker.near_q,
               dut.u_tracker.boundary_q, dut.u_tracker.at_risk[e], dut.u_tracker.expire_now[e],
               dut.u_tracker.expired_q[e], dut.u_tracker.expiry_hold, !writes_blocked(),
               dut.u_tracker.hit_now[e], dut.u_tracker.count_q[e]);
      // reported at once, because the tracker's own assertion stops the run at the next edge
      if (dut.u_tracker.hit_now[e] && (dut.u_tracker.expire_now[e] || dut.u_tracker.expired_q[e])) begin
        if (review_meet_first < 0) review_meet_first = cycle;
        review_meet_count++;
        if (dut.u_tracker.expired_q[e])
          fault($sformatf("review_timeout_lowered: a write lookup meets entry %0d in cycle %0d, after it expired", e, cycle));
        else
          fault($sformatf("review_timeout_lowered: a write lookup meets entry %0d in cycle %0d, as it expires", e, cycle));
      end
    end
  end

  // FENCE_TIMEOUT LOWERED TO JUST ABOVE THE PERIOD COUNT
  // A lost write puts peer 3's entry at risk, and lane 0 then writes peer 3 in every cycle with the
  // acknowledgments held. FENCE_TIMEOUT is lowered so that the period ends three cycles after the
  // tracker takes the value, fewer than the hold needs to lower ready[0]. No write may be looked up
  // on the entry in the cycle in which it expires or later.
  task automatic test_review_timeout_lowered();
    int fence_timeout;
    int latency;
    int entry;
    int lowered;
    int waited;
    longint start;
    longint taken;
    longint expiry;
    longint opened;
    int unsigned lost_write;
    int unsigned stream[$];
    int tagged_late;
    flit_t flit;
    fence_timeout = 256;
    bring_up();
    watchdog_cycles = 15000;
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_watch_tags = 1'b1;
    afq_tb_scoreboard::soft_order = 1'b1;
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;

    // register latency to the tracker
    start = cycle;
    taken = -1;
    fork
      reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
      begin
        while (dut.u_tracker.fence_timeout != 16'(fence_timeout)) wait_cycles(1);
        taken = cycle;
      end
    join
    latency = int'(taken - start);
    $display("review_timeout_lowered: FENCE_TIMEOUT reaches the tracker %0d cycles after the write starts", latency);

    // a lost write takes peer 3's entry early in a period
    waited = 0;
    while (dut.u_tracker.period_len_q != 16'(fence_timeout) || dut.u_tracker.period_q != 16'd2) begin
      wait_cycles(1);
      if (++waited > 2 * fence_timeout) fail("review_timeout_lowered: the tracker did not take FENCE_TIMEOUT");
    end
    review_send_write(0, 3, 1'b1, lost_write);
    entry = review_write_entry[lost_write];
    review_timeout_entry = entry;
    waited = 0;
    while (!(dut.u_tracker.at_risk[entry] && dut.u_tracker.period_q == 16'd60)) begin
      wait_cycles(1);
      if (++waited > 2 * fence_timeout) fail($sformatf("review_timeout_lowered: entry %0d did not come at risk", entry));
    end
    $display("review_timeout_lowered: peer 3 holds entry %0d, lost write at edge %0d, entry at risk at cycle %0d", entry,
             afq_ref_model::writes[lost_write].accept_edge, cycle);

    // writes to peer 3 in every cycle, then the lower value
    for (int n = 0; n < latency + 40; n++) begin
      flit = lane_flit(WRITE, 3);
      stream.push_back(id_of(flit));
      send_directed(0, flit, cycle + 1);
    end
    review_meet_first = -1;
    review_meet_count = 0;
    review_timeout_watch = 1'b1;
    wait_cycles(4);
    lowered = int'(dut.u_tracker.period_q) + latency + 4;
    $display("review_timeout_lowered: FENCE_TIMEOUT written to %0d at cycle %0d, period count %0d", lowered, cycle,
             dut.u_tracker.period_q);
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, lowered);

    // the expiry
    expiry = -1;
    waited = 0;
    while (expiry < 0) begin
      wait_cycles(1);
      if (dut.u_tracker.expired_q[entry]) expiry = cycle;
      if (++waited > 3 * fence_timeout) fail($sformatf("review_timeout_lowered: entry %0d did not expire", entry));
    end
    afq_ref_model::entry_expired();
    wait_cycles(8);
    review_timeout_watch = 1'b0;
    $display("review_timeout_lowered: entry %0d expired, set at cycle %0d", entry, expiry);

    tagged_late = 0;
    foreach (stream[n]) begin
      if (afq_ref_model::writes.exists(stream[n]) && review_write_entry.exists(stream[n]) &&
          review_write_entry[stream[n]] == entry && afq_ref_model::writes[stream[n]].accept_edge >= expiry - 1) begin
        tagged_late++;
        $display("review_timeout_lowered: write %08h to peer 3 accepted at edge %0d tagged entry %0d", stream[n],
                 afq_ref_model::writes[stream[n]].accept_edge, entry);
      end
    end
    if (review_meet_count != 0)
      $display("review_timeout_lowered: %0d write lookups met entry %0d, the first in cycle %0d, expired set at %0d",
               review_meet_count, entry, review_meet_first, expiry);
    if (tagged_late != 0)
      fault($sformatf("review_timeout_lowered: %0d writes to peer 3 accepted from the expiry cycle on carry expired entry %0d",
                      tagged_late, entry));

    // acknowledgments of the stream, then the write-off
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    // a smaller value waits while an entry is at risk, so the quarantine runs on the first length
    review_wait_writes_open(4 * fence_timeout + 64, opened);
    if (opened < 0) fail("review_timeout_lowered: writes still held after the quarantine");
    waited = 0;
    while (dut.u_tracker.period_len_q != 16'(lowered)) begin
      wait_cycles(1);
      if (++waited > 2 * fence_timeout)
        fail($sformatf("review_timeout_lowered: FENCE_TIMEOUT %0d not taken %0d cycles after the quarantine", lowered, waited));
    end
    $display("review_timeout_lowered: FENCE_TIMEOUT %0d taken %0d cycles after writes opened", lowered, waited);
    afq_tb_scoreboard::writes_written_off(3, opened);
    afq_tb_scoreboard::soft_order = 1'b0;
    review_watch_tags = 1'b0;
    if (fail_count == 0) drain("review_timeout_lowered");
  endtask

  // FENCE_TIMEOUT OF 0 AT THE BOUNDARY OF AN EXPIRY
  // Peer 3's entry is at risk, and a 0 reaches the tracker in the last cycle of the period, when
  // the boundary at which the entry expires is already set. The quarantine must still end, writes
  // must open again and the 0 must then be taken.
  task automatic test_review_timeout_off_boundary();
    int fence_timeout;
    int latency;
    int entry;
    int waited;
    int arrival_count;
    longint start;
    longint taken;
    longint expiry;
    longint opened;
    int unsigned lost_write;
    logic [31:0] value;
    fence_timeout = 256;
    bring_up();
    watchdog_cycles = 12000;
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_watch_tags = 1'b1;

    // register latency to the tracker
    start = cycle;
    taken = -1;
    fork
      reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
      begin
        while (dut.u_tracker.fence_timeout != 16'(fence_timeout)) wait_cycles(1);
        taken = cycle;
      end
    join
    latency = int'(taken - start);

    // a lost write takes peer 3's entry early in a period
    waited = 0;
    while (dut.u_tracker.period_len_q != 16'(fence_timeout) || dut.u_tracker.period_q != 16'd2) begin
      wait_cycles(1);
      if (++waited > 2 * fence_timeout) fail("review_timeout_off_boundary: the tracker did not take FENCE_TIMEOUT");
    end
    review_send_write(0, 3, 1'b1, lost_write);
    entry = review_write_entry[lost_write];
    waited = 0;
    while (!(dut.u_tracker.at_risk[entry] && dut.u_tracker.period_q == 16'(fence_timeout - 1 - latency))) begin
      wait_cycles(1);
      if (++waited > 3 * fence_timeout) fail($sformatf("review_timeout_off_boundary: entry %0d did not come at risk", entry));
    end

    // the 0, timed to reach the tracker in the period's last cycle
    arrival_count = -1;
    fork
      reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, 0);
      begin
        while (dut.u_tracker.fence_timeout != 16'd0) wait_cycles(1);
        arrival_count = dut.u_tracker.boundary_q ? fence_timeout : int'(dut.u_tracker.period_q);
      end
    join
    $display("review_timeout_off_boundary: FENCE_TIMEOUT 0 reaches the tracker at period count %0d of %0d, entry %0d at risk",
             arrival_count, fence_timeout, entry);
    if (arrival_count != fence_timeout - 1 && arrival_count != fence_timeout)
      fail($sformatf("review_timeout_off_boundary: the 0 reached the tracker at period count %0d, not at the boundary",
                     arrival_count));

    // the expiry, then the quarantine on the first length
    expiry = -1;
    waited = 0;
    while (expiry < 0) begin
      wait_cycles(1);
      if (dut.u_tracker.expired_q[entry]) expiry = cycle;
      if (++waited > 64) fail($sformatf("review_timeout_off_boundary: entry %0d did not expire at the boundary", entry));
    end
    afq_ref_model::entry_expired();
    review_wait_writes_open(4 * fence_timeout + 64, opened);
    if (opened < 0)
      fail($sformatf("review_timeout_off_boundary: writes still held %0d cycles after entry %0d expired, period length %0d",
                     cycle - expiry, entry, dut.u_tracker.period_len_q));
    afq_tb_scoreboard::writes_written_off(3, opened);
    $display("review_timeout_off_boundary: entry %0d expired at cycle %0d, writes open again at %0d", entry, expiry, opened);

    waited = 0;
    while (dut.u_tracker.period_len_q != 16'd0) begin
      wait_cycles(1);
      if (++waited > 2 * fence_timeout)
        fail($sformatf("review_timeout_off_boundary: FENCE_TIMEOUT 0 not taken %0d cycles after the quarantine", waited));
    end
    review_read(afq_ref_model::ADDR_STATUS, value);
    if (value[28] !== 1'b0) fail($sformatf("review_timeout_off_boundary: STATUS %h shows an entry in quarantine", value));
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, afq_ref_model::FENCE_TIMEOUT_RESET);
    review_watch_tags = 1'b0;
    if (fail_count == 0) drain("review_timeout_off_boundary");
  endtask

  initial begin
    int order;
    wait (selected);
    if (planned("review_timeout_lowered")) begin
      order = plan_index("review_timeout_lowered");
      wait (turn == order);
      test_review_timeout_lowered();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_timeout_off_boundary")) begin
      order = plan_index("review_timeout_off_boundary");
      wait (turn == order);
      test_review_timeout_off_boundary();
      next_test();
    end
  end
