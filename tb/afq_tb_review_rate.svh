  // RELEASE RATE WITH SIXTEEN QUEUES RELEASING
  // Every queue holds 24 atomics behind one write. Once the writes are acknowledged every head is
  // eligible, and the lanes go on offering atomics to the same peers, so an atomic must leave on some
  // link in every cycle of the window.
  localparam int QUEUES_RATE_DEPTH = 24;
  localparam int QUEUES_RATE_PEER_BASE = 16;
  localparam int QUEUES_RATE_VC1_LIMIT = 1000;
  localparam longint QUEUES_RATE_WINDOW = 240;

  int queues_rate_next;
  int unsigned queues_rate_offered[$];

  // The fabric runs at the same falling edge as the test, so four atomics wait in front of it to
  // keep one on offer whichever process runs first.
  function automatic void queues_rate_offer();
    flit_t flit;
    while (directed_atomic.size() < 4) begin
      flit = lane_flit(ATOMIC, QUEUES_RATE_PEER_BASE + queues_rate_next);
      send_directed(-1, flit, cycle + 1);
      queues_rate_offered.push_back(id_of(flit));
      queues_rate_next = (queues_rate_next + 1) % 16;
    end
  endfunction

  // queues whose head may leave at this edge
  function automatic int queues_rate_eligible();
    int count;
    longint earliest;
    count = 0;
    for (int q = 0; q < 16; q++) begin
      if (afq_ref_model::queue_depth(q) == 0) continue;
      earliest = afq_ref_model::earliest_release(afq_ref_model::queues[q][0]);
      if (earliest >= 0 && earliest <= cycle) count++;
    end
    return count;
  endfunction

  task automatic test_review_queues_release_rate();
    string where;
    int unsigned writes[16];
    bit shown[int unsigned];
    flit_t flit;
    int unsigned id;
    longint freed;
    longint last_accept;
    longint first_ack;
    longint last_ack;
    longint first_release;
    longint window_end;
    int releases;
    int gaps;
    string gap_offsets;
    int intake;
    int ready_cycles;
    int low_run;
    int longest_low;
    int peak_occupancy;
    int waited;
    bit released;
    bit ready_seen;

    where = "review_queues_release_rate";
    for (int i = 0; i < 4; i++) begin
      far_size[i][ATOMIC] = QUEUES_RATE_VC1_LIMIT;
      far_drain_min[i] = 0;
      far_drain_max[i] = 0;
      far_power_on_request[i] = 1'b1;
    end
    wait_cycles(2);
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      far_ack_delay[i] = 8;
    end

    // one write per queue
    for (int q = 0; q < 16; q++) begin
      flit = lane_flit(WRITE, QUEUES_RATE_PEER_BASE + q);
      writes[q] = id_of(flit);
      send_directed(q % 4, flit, cycle + 1);
    end
    waited = 0;
    while (directed_lane[0].size() != 0 || directed_lane[1].size() != 0 || directed_lane[2].size() != 0 ||
           directed_lane[3].size() != 0) begin
      wait_cycles(1);
      if (++waited > 100) fail($sformatf("%s: writes not accepted", where));
    end
    wait_cycles(2);

    // 24 atomics behind each write
    for (int q = 0; q < 16; q++) begin
      for (int n = 0; n < QUEUES_RATE_DEPTH; n++)
        send_directed(-1, lane_flit(ATOMIC, QUEUES_RATE_PEER_BASE + q), cycle + 1);
    end
    waited = 0;
    while (directed_atomic.size() != 0) begin
      wait_cycles(1);
      if (++waited > 2000)
        fail($sformatf("%s: %0d of %0d atomics not accepted", where, directed_atomic.size(), 16 * QUEUES_RATE_DEPTH));
    end
    wait_cycles(2);
    for (int q = 0; q < 16; q++) begin
      if (!afq_ref_model::is_write(writes[q]) || afq_ref_model::writes[writes[q]].acked)
        fail($sformatf("%s: write to peer %0d not held", where, QUEUES_RATE_PEER_BASE + q));
      if (afq_ref_model::queue_depth(q) != QUEUES_RATE_DEPTH)
        fail($sformatf("%s: queue %0d holds %0d atomics before the acknowledgments", where, q,
                       afq_ref_model::queue_depth(q)));
    end
    last_accept = 0;
    foreach (afq_ref_model::queues[q]) foreach (afq_ref_model::queues[q][n])
      if (afq_ref_model::accepted_edge[afq_ref_model::queues[q][n]] > last_accept)
        last_accept = afq_ref_model::accepted_edge[afq_ref_model::queues[q][n]];
    while (cycle < last_accept + 20) wait_cycles(1);

    // acknowledgments let go, and atomics on offer from the same cycle
    foreach (writes[q]) far_free_acks[writes[q]] = 1'b1;
    freed = cycle;
    queues_rate_next = 0;
    queues_rate_offered.delete();
    first_release = -1;
    window_end = -1;
    releases = 0;
    gaps = 0;
    gap_offsets = "";
    ready_cycles = 0;
    low_run = 0;
    longest_low = 0;
    peak_occupancy = 0;
    while (window_end < 0 || cycle < window_end) begin
      queues_rate_offer();
      wait_cycles(1);

      released = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (link_tx_valid[i] !== 1'b1 || kind_of(link_tx_flit[i]) != ATOMIC) continue;
        id = id_of(link_tx_flit[i]);
        if (shown.exists(id)) continue;
        shown[id] = 1'b1;
        released = 1'b1;
      end
      if (first_release < 0) begin
        if (!released) begin
          if (cycle > freed + 60) fail($sformatf("%s: no atomic released by edge %0d", where, cycle));
          continue;
        end
        first_release = cycle;
        window_end = first_release + QUEUES_RATE_WINDOW - 1;
      end

      // a gap must find a head that could leave
      if (released) begin
        releases++;
      end else begin
        gaps++;
        gap_offsets = {gap_offsets, $sformatf(" %0d", cycle - first_release)};
        if (queues_rate_eligible() == 0)
          fail($sformatf("%s: no head eligible at edge %0d, offset %0d", where, cycle, cycle - first_release));
      end

      // link and credit of every queue's link
      for (int i = 0; i < 4; i++) begin
        if (far_state[i] != 2 || block_restarts_allowed[i] != 0)
          fail($sformatf("%s: link %0d not UP at edge %0d", where, i, cycle));
        if (far_occupancy[i][ATOMIC] > peak_occupancy) peak_occupancy = far_occupancy[i][ATOMIC];
        if (far_occupancy[i][ATOMIC] > far_size[i][ATOMIC] / 2)
          fail($sformatf("%s: far end %0d holds %0d VC1 flits of %0d", where, i, far_occupancy[i][ATOMIC],
                         far_size[i][ATOMIC]));
      end

      // ready[1] seen now lets the offered atomic in at the next edge
      ready_seen = 1'b0;
      for (int i = 0; i < 4; i++) if (fab_req_ready[i][ATOMIC] === 1'b1) ready_seen = 1'b1;
      if (ready_seen) begin
        ready_cycles++;
        low_run = 0;
      end else begin
        low_run++;
        if (low_run > longest_low) longest_low = low_run;
      end
    end

    // the atomic offered at the last edge of the window is still taken
    wait_cycles(1);
    directed_atomic.delete();
    wait_cycles(2);

    // every head eligible before the window
    first_ack = -1;
    last_ack = -1;
    foreach (writes[q]) begin
      if (!afq_ref_model::writes[writes[q]].acked)
        fail($sformatf("%s: write to peer %0d not acknowledged", where, QUEUES_RATE_PEER_BASE + q));
      if (first_ack < 0 || afq_ref_model::writes[writes[q]].ack_edge < first_ack)
        first_ack = afq_ref_model::writes[writes[q]].ack_edge;
      if (afq_ref_model::writes[writes[q]].ack_edge > last_ack) last_ack = afq_ref_model::writes[writes[q]].ack_edge;
    end
    if (last_ack - first_ack > 2)
      fail($sformatf("%s: acknowledgments arrived at edges %0d to %0d, more than two cycles apart", where, first_ack,
                     last_ack));
    if (last_ack >= first_release)
      fail($sformatf("%s: acknowledgment at edge %0d, after the first release at %0d", where, last_ack, first_release));

    intake = 0;
    foreach (queues_rate_offered[n]) begin
      if (!afq_ref_model::accepted_edge.exists(queues_rate_offered[n])) continue;
      if (afq_ref_model::accepted_edge[queues_rate_offered[n]] > first_release &&
          afq_ref_model::accepted_edge[queues_rate_offered[n]] <= window_end + 1) intake++;
    end
    if (intake != ready_cycles)
      fail($sformatf("%s: %0d atomics accepted in %0d cycles with ready[1] high", where, intake, ready_cycles));

    $display("%s: acknowledgments at edges %0d to %0d, first release at edge %0d, %0d atomics released in %0d cycles, peak far-end VC1 occupancy %0d",
             where, first_ack, last_ack, first_release, releases, QUEUES_RATE_WINDOW, peak_occupancy);
    $display("%s: %0d atomics accepted in the window, ready[1] low on every lane for at most %0d cycles in a row",
             where, intake, longest_low);
    $display("FIGURE queues_release_gap_cycles %0d", gaps);
    $display("FIGURE queues_release_intake_per_cycle %.3f", real'(intake) / real'(QUEUES_RATE_WINDOW));
    $display("FIGURE queues_release_ready1_low_run_max_cycles %0d", longest_low);
    if (gaps != 0)
      fault($sformatf("%s: no atomic released in %0d of %0d cycles from edge %0d, at offsets%s", where, gaps,
                      QUEUES_RATE_WINDOW, first_release, gap_offsets));

    drain(where);
  endtask

  // TEST SELECTION
  initial begin
    int order;
    wait (selected);
    if (planned("review_queues_release_rate")) begin
      order = plan_index("review_queues_release_rate");
      wait (turn == order);
      test_review_queues_release_rate();
      next_test();
    end
  end
