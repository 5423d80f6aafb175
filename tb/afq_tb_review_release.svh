  // RELEASE RATE UNDER ENQUEUE PRESSURE
  // Queue 6 holds a run of 40 atomics behind a held head, and every other queue holds one held
  // atomic, so that their next atomics are staged and written into bank 1, then bank 2, then bank 3.
  // Once the head's write is acknowledged, four atomics join queue 6 and three rounds of one atomic
  // for every other queue follow, as fast as ready[1] lets them in. Queue 6 must release the whole
  // run, the four that joined it included, at one per cycle.
  task automatic test_review_release_rate();
    int run_queue;
    walk_item_t head;
    walk_item_t fillers[$];
    int unsigned run_ids[$];
    int unsigned burst_ids[$];
    int joined;
    longint ack_edge;
    longint first_edge;
    longint last_edge;
    longint first_accept;
    longint last_accept;
    longint edge_number;
    int during_run;
    int waited;
    int gaps;
    string where;

    where = "review_release_rate";
    run_queue = 6;
    joined = 4;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_hold_acks[i] = 1'b1;
      far_ack_delay[i] = 8;
    end
    for (int q = 0; q < 16; q++) walk_next_peer[q] = 0;

    // held heads
    head = walk_item(run_queue, 1'b1);
    for (int q = 0; q < 16; q++) if (q != run_queue) fillers.push_back(walk_item(q, 1'b1));
    release_rate_settle(where, 2);
    run_ids.push_back(walk_send(head, cycle + 1));
    foreach (fillers[n]) void'(walk_send(fillers[n], cycle + 1));
    release_rate_settle(where, 8);

    // the run behind queue 6's head
    for (int n = 1; n < 40; n++) run_ids.push_back(walk_send(walk_item(run_queue, 1'b0), cycle + 1));
    release_rate_settle(where, 20);
    for (int q = 0; q < 16; q++) begin
      if (afq_ref_model::queue_depth(q) != ((q == run_queue) ? 40 : 1))
        fail($sformatf("%s: queue %0d holds %0d atomics before the acknowledgment", where, q,
                       afq_ref_model::queue_depth(q)));
    end

    far_free_acks[head.gate] = 1'b1;
    waited = 0;
    while (!afq_ref_model::writes[head.gate].acked) begin
      wait_cycles(1);
      if (++waited > 60) fail($sformatf("%s: acknowledgment of the head's write not sent", where));
    end
    ack_edge = afq_ref_model::writes[head.gate].ack_edge;
    if (ack_edge + 4 <= cycle) fail($sformatf("%s: acknowledgment seen late", where));

    // from the cycle in which the head meets release arbitration
    for (int n = 0; n < joined; n++) begin
      run_ids.push_back(walk_send(walk_item(run_queue, 1'b0), ack_edge + 5));
      burst_ids.push_back(run_ids[run_ids.size() - 1]);
    end
    for (int round = 0; round < 3; round++) begin
      foreach (fillers[n]) burst_ids.push_back(walk_send(walk_item(fillers[n].peer % 16, 1'b0), ack_edge + 5));
    end

    waited = 0;
    while (afq_ref_model::queue_depth(run_queue) != 0) begin
      wait_cycles(1);
      if (++waited > 300)
        fail($sformatf("%s: queue %0d still holds %0d atomics", where, run_queue, afq_ref_model::queue_depth(run_queue)));
    end
    release_rate_settle(where, 4);

    // releases of the run, edge by edge
    foreach (run_ids[n]) begin
      if (!afq_ref_model::released_edge.exists(run_ids[n]))
        fail($sformatf("%s: atomic %0d of the run not released", where, n));
    end
    first_edge = afq_ref_model::released_edge[run_ids[0]];
    last_edge = afq_ref_model::released_edge[run_ids[run_ids.size() - 1]];
    gaps = 0;
    for (int n = 1; n < run_ids.size(); n++) begin
      edge_number = afq_ref_model::released_edge[run_ids[n]];
      if (edge_number != afq_ref_model::released_edge[run_ids[n - 1]] + 1) begin
        gaps++;
        fault($sformatf("%s: queue %0d released no atomic at edges %0d to %0d, %0d to %0d cycles after the acknowledgment; atomic %0d of %0d left at edge %0d and atomic %0d at edge %0d",
                        where, run_queue, afq_ref_model::released_edge[run_ids[n - 1]] + 1, edge_number - 1,
                        afq_ref_model::released_edge[run_ids[n - 1]] + 1 - ack_edge, edge_number - 1 - ack_edge,
                        n - 1, run_ids.size(), afq_ref_model::released_edge[run_ids[n - 1]], n, edge_number));
      end
    end

    // what entered during the run
    first_accept = -1;
    last_accept = -1;
    during_run = 0;
    foreach (burst_ids[n]) begin
      edge_number = afq_ref_model::accepted_edge[burst_ids[n]];
      if (first_accept < 0 || edge_number < first_accept) first_accept = edge_number;
      if (edge_number > last_accept) last_accept = edge_number;
      if (edge_number >= first_edge && edge_number <= last_edge) during_run++;
    end
    $display("%s: queue %0d released %0d atomics at edges %0d to %0d, acknowledgment at edge %0d, %0d gaps", where,
             run_queue, run_ids.size(), first_edge, last_edge, ack_edge, gaps);
    $display("%s: %0d atomics accepted at edges %0d to %0d (%.3f per cycle), %0d of them while the run left",
             where, burst_ids.size(), first_accept, last_accept,
             real'(burst_ids.size()) / real'(last_accept - first_accept + 1), during_run);

    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    drain(where);
  endtask

  task automatic release_rate_settle(string where, int cycles);
    int waited;
    waited = 0;
    while (directed_atomic.size() != 0 || directed_lane[0].size() != 0 || directed_lane[1].size() != 0 ||
           directed_lane[2].size() != 0 || directed_lane[3].size() != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("%s: directed flits not accepted", where));
    end
    wait_cycles(cycles);
  endtask

  initial begin
    int order;
    wait (selected);
    if (planned("review_release_rate")) begin
      order = plan_index("review_release_rate");
      wait (turn == order);
      test_review_release_rate();
      next_test();
    end
  end
