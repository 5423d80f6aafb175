  // LANE HANDSHAKES
  // Sampled a quarter period after the falling edge, once the fabric has driven its flit and
  // well before the rising edge that takes it.
  bit late_watch;
  longint late_edge[$];                       // capture edge of each handshake
  int late_kind[$];
  int late_lane[$];

  initial begin
    /* verilator lint_off ZERODLY */
    forever begin
      @(negedge core_clk);
      #(real'(period_ps / 4) / 1000.0);
      if (late_watch) begin
        for (int i = 0; i < 4; i++) begin
          if (fab_req_valid[i] === 1'b1 && fab_req_ready[i][kind_of(fab_req_flit[i])] === 1'b1) begin
            late_edge.push_back(cycle + 1);
            late_kind.push_back(kind_of(fab_req_flit[i]));
            late_lane.push_back(i);
          end
        end
      end
    end
    /* verilator lint_on ZERODLY */
  end

  // ONE CORE RESET UNDER LANE TRAFFIC
  // Every lane presents writes and atomics at each capture edge from fall_edge + first to
  // fall_edge + last, where fall_edge is the first core_clk edge that sees core_rst_n low. The far
  // ends take no flit meanwhile, so a flit shown on a link stays unacknowledged and nothing is
  // delivered. Every request accepted must then raise LOST_ATOMICS or LOST_FLITS by exactly one.
  task automatic late_trial(bit at_cfg_edge, int first, int last, output int accepted, output int after_fall,
                            output int counted, output int low_offset, output int high_offset);
    logic [31:0] atomics_before;
    logic [31:0] flits_before;
    logic [31:0] entries_before;
    logic [31:0] atomics_after;
    logic [31:0] flits_after;
    logic [31:0] entries_after;
    longint fall_edge;
    longint capture;
    int offset;
    int end_offset;
    int per_offset[int];
    string kinds;

    reg_read(afq_ref_model::ADDR_LOST_ATOMICS, atomics_before, read_response);
    reg_read(afq_ref_model::ADDR_LOST_FLITS, flits_before, read_response);
    reg_read(afq_ref_model::ADDR_LOST_ENTRIES, entries_before, read_response);
    for (int i = 0; i < 4; i++) far_deaf[i] = 1'b1;
    review_step();

    // cfg_clk rises at the core edges of the parity that cycle has while cfg_clk is high
    fall_edge = cycle + 12;
    if ((fall_edge % 2 == cycle % 2) != ((cfg_clk === 1'b1) == at_cfg_edge)) fall_edge++;

    late_edge.delete();
    late_kind.delete();
    late_lane.delete();
    late_watch = 1'b1;
    end_offset = (last > 8) ? last : 8;

    // Each step starts just after a rising edge, so the fabric's next falling edge and the next
    // rising edge of the block both see what is set here.
    while (cycle + 1 <= fall_edge + longint'(end_offset)) begin
      capture = cycle + 1;
      for (int i = 0; i < 4; i++)
        fab_send_pct[i] = (capture >= fall_edge + longint'(first) && capture <= fall_edge + longint'(last)) ? 100 : 0;
      if (capture == fall_edge) begin
        core_reset_assert();
        afq_ref_model::core_reset_begin(0, cycle);
      end
      review_step();
    end
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 0;
    review_step();
    late_watch = 1'b0;
    for (int i = 0; i < 4; i++) far_deaf[i] = 1'b0;

    wait_cycles(4);
    void'(afq_tb_scoreboard::core_reset_done());
    afq_ref_model::core_reset_end();
    core_reset_release();
    wait_links_up("review_reset_late_request");
    reg_read(afq_ref_model::ADDR_LOST_ATOMICS, atomics_after, read_response);
    reg_read(afq_ref_model::ADDR_LOST_FLITS, flits_after, read_response);
    reg_read(afq_ref_model::ADDR_LOST_ENTRIES, entries_after, read_response);
    afq_ref_model::lost_atomics = atomics_after[15:0];
    afq_ref_model::lost_flits = flits_after[15:0];
    afq_ref_model::lost_entries = entries_after[15:0];

    // handshakes by offset from the edge that first sees core_rst_n low
    accepted = late_edge.size();
    after_fall = 0;
    low_offset = 99;
    high_offset = -99;
    kinds = "";
    foreach (late_edge[n]) begin
      offset = int'(late_edge[n] - fall_edge);
      if (!per_offset.exists(offset)) per_offset[offset] = 0;
      per_offset[offset]++;
      if (offset >= 0) begin
        after_fall++;
        if (offset < low_offset) low_offset = offset;
        if (offset > high_offset) high_offset = offset;
      end
      kinds = {kinds, $sformatf(" %0d:%s@%0d", late_lane[n], late_kind[n] == ATOMIC ? string'("A") : string'("W"), offset)};
    end
    counted = int'(atomics_after - atomics_before) + int'(flits_after - flits_before);
    $display("core_rst_n seen low at edge %0d, %s, requests at offsets %0d to %0d: %0d accepted, %0d at or after the fall;%s",
             fall_edge, at_cfg_edge ? string'("at a cfg_clk edge") : string'("between cfg_clk edges"), first, last, accepted,
             after_fall, kinds);
    $display("  LOST_ATOMICS +%0d, LOST_FLITS +%0d, LOST_ENTRIES +%0d", atomics_after - atomics_before,
             flits_after - flits_before, entries_after - entries_before);
    wait_cycles(10);
  endtask

  // LATE REQUESTS AT A CORE RESET
  // The lanes keep ready until the core reset reaches the distributor, while the loss counters
  // describe the first or second core cycle after core_rst_n is seen low. First each lane keeps
  // presenting through the fall, at both cfg_clk phases of the fall, and every accepted request is
  // checked against the counters. Then requests come at one edge only, at each offset from the
  // fall, to say which edges lose them uncounted.
  task automatic test_review_reset_late_request();
    int accepted;
    int after_fall;
    int counted;
    int low_offset;
    int high_offset;
    int stream_accepted;
    int stream_late;
    int stream_uncounted;
    int stream_low;
    int stream_high;
    int edge_late;
    int edge_late_uncounted;
    int edge_early_uncounted;
    int edge_low;
    int edge_high;
    int overcounted;
    string late_edges;
    string early_edges;
    watchdog_cycles = 40000;
    bring_up();

    // no hold after a core reset, so every trial starts with both ready[0] and ready[1]
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 32'd0);
    fab_peer_count = 8;
    for (int i = 0; i < 4; i++) fab_kind_weight[i] = '{1, 15, 0, 0};
    wait_cycles(20);

    // presented through the fall
    stream_accepted = 0;
    stream_late = 0;
    stream_uncounted = 0;
    stream_low = 99;
    stream_high = -99;
    overcounted = 0;
    for (int phase = 0; phase < 2; phase++) begin
      late_trial(phase == 0, -6, 8, accepted, after_fall, counted, low_offset, high_offset);
      stream_accepted += accepted;
      stream_late += after_fall;
      if (after_fall > 0 && low_offset < stream_low) stream_low = low_offset;
      if (after_fall > 0 && high_offset > stream_high) stream_high = high_offset;
      if (counted < accepted) stream_uncounted += accepted - counted;
      if (counted > accepted) overcounted++;
      if (counted != accepted) $display("  %0d requests accepted, %0d counted", accepted, counted);
    end

    // one edge at a time
    edge_late = 0;
    edge_late_uncounted = 0;
    edge_early_uncounted = 0;
    edge_low = 99;
    edge_high = -99;
    late_edges = "";
    early_edges = "";
    for (int phase = 0; phase < 2; phase++) begin
      for (int offset = -3; offset <= 5; offset++) begin
        late_trial(phase == 0, offset, offset, accepted, after_fall, counted, low_offset, high_offset);
        if (counted > accepted) overcounted++;
        if (offset >= 0) edge_late += accepted;
        if (counted < accepted) begin
          if (offset >= 0) begin
            edge_late_uncounted += accepted - counted;
            if (offset < edge_low) edge_low = offset;
            if (offset > edge_high) edge_high = offset;
            late_edges = {late_edges, $sformatf(" %0d of %0d at edge %0d%s,", accepted - counted, accepted, offset,
                                                phase == 0 ? string'(" at a cfg_clk edge") : string'(" between cfg_clk edges"))};
          end else begin
            edge_early_uncounted += accepted - counted;
            early_edges = {early_edges, $sformatf(" %0d of %0d at edge %0d%s,", accepted - counted, accepted, offset,
                                                  phase == 0 ? string'(" at a cfg_clk edge") : string'(" between cfg_clk edges"))};
          end
        end
      end
    end

    $display("through the fall: %0d requests accepted, %0d of them at edges %0d to %0d counted from the first edge that sees core_rst_n low, %0d counted nowhere",
             stream_accepted, stream_late, stream_low, stream_high, stream_uncounted);
    $display("one edge at a time: %0d requests accepted at or after the edge that sees core_rst_n low, %0d counted nowhere;%s",
             edge_late, edge_late_uncounted, late_edges);
    if (stream_uncounted > 0)
      fault($sformatf("review_reset_late_request: %0d requests accepted at offsets %0d to %0d from the first core_clk edge that sees core_rst_n low, %0d of the %0d presented through the fall counted nowhere",
                      stream_late, stream_low, stream_high, stream_uncounted, stream_accepted));
    if (edge_late_uncounted > 0)
      fault($sformatf("review_reset_late_request: one edge at a time, %0d of %0d requests accepted at offsets %0d to %0d counted nowhere:%s",
                      edge_late_uncounted, edge_late, edge_low, edge_high, late_edges));
    if (edge_early_uncounted > 0)
      fault($sformatf("review_reset_late_request: %0d requests accepted before core_rst_n fell counted nowhere, one edge at a time:%s",
                      edge_early_uncounted, early_edges));
    if (overcounted > 0)
      fault($sformatf("review_reset_late_request: %0d resets counted more requests than were accepted", overcounted));

    fab_peer_count = 32;
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 32'(afq_ref_model::ACK_LIFETIME_RESET));
    drain("review_reset_late_request");
  endtask

  initial begin
    int order;
    wait (selected);
    if (planned("review_reset_late_request")) begin
      order = plan_index("review_reset_late_request");
      wait (turn == order);
      test_review_reset_late_request();
      next_test();
    end
  end
