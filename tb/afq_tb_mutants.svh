  // BOTH RESETS IN THE SESSION THAT EPOCH GIVES
  // Core resets alone bring every link to session 0, the session that a reset of both domains
  // gives again. The link must then take count 1 instead, also after it has run before, and show
  // it from the twelfth cycle of the reset.
  task automatic mutants_session_zero(string where);
    int pulses;
    bit at_zero;
    pulses = 0;
    at_zero = 1'b0;
    while (!at_zero) begin
      at_zero = 1'b1;
      for (int i = 0; i < 4; i++) if (afq_ref_model::core_session[i] !== 3'd0 || block_session[i] !== 3'd0) at_zero = 1'b0;
      if (at_zero) break;
      if (++pulses > 6) fail($sformatf("%s: links not in session 0 after %0d core resets", where, pulses - 1));
      core_reset_pulse(10, 0);
      wait_links_up(where);
      check_sessions(where);
    end
    $display("%s: every link in session 0 after %0d core resets", where, pulses);

    // close core resets hold the lanes; no acknowledgment is on its way
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 32'd0);
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 32'(afq_ref_model::ACK_LIFETIME_RESET));
  endtask

  task automatic mutants_both_resets(string where, bit register_first);
    session_t shown;
    session_t expected;
    int inits_before[4];
    int waited;
    bit all_up;
    mutants_session_zero(where);
    for (int i = 0; i < 4; i++) inits_before[i] = far_init_count[i];

    review_both_assert(register_first);
    wait_cycles(20);
    for (int i = 0; i < 4; i++) begin
      shown = session_of(link_tx_hdr[i]);
      expected = afq_ref_model::next_session(i);
      $display("%s: link %0d held session %0d and sends INIT of session %0d in the reset", where, i,
               afq_ref_model::held_session[i], shown);
      if (shown !== expected)
        fail($sformatf("%s: link %0d sends INIT of session %0d in a reset of both domains; it held session %0d when the reset began and EPOCH gives it again, so it must take %0d",
                       where, i, shown, afq_ref_model::held_session[i], expected));
    end
    review_both_release();

    waited = 0;
    all_up = 1'b0;
    while (!all_up) begin
      wait_cycles(1);
      if (++waited > 200) fail($sformatf("%s: links not UP 200 cycles after both resets", where));
      all_up = 1'b1;
      for (int i = 0; i < 4; i++)
        if (far_state[i] != 2 || far_init_count[i] == inits_before[i] || fab_req_ready[i] === 4'd0) all_up = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      if (far_init_count[i] - inits_before[i] != 1)
        fail($sformatf("%s: far end %0d restarted %0d times for one reset", where, i, far_init_count[i] - inits_before[i]));
      far_restarts_allowed[i] = 0;
    end
    check_sessions(where);
    reg_check(afq_ref_model::ADDR_EPOCH);
    reg_check(afq_ref_model::ADDR_CORE_RESETS);
  endtask

  task automatic test_both_resets_next_count();
    bring_up();
    mutants_both_resets("both_resets_next_count, both from one edge", 1'b0);
    mutants_both_resets("both_resets_next_count, register reset holding a core reset", 1'b1);
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 32'd0);
    reg_write(afq_ref_model::ADDR_ACK_LIFETIME, 32'(afq_ref_model::ACK_LIFETIME_RESET));
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 60;
    wait_cycles(200);
    drain("both_resets_next_count");
  endtask

  // ATOMICS IN THE WINDOW OF A WRITTEN-OFF ENTRY
  // Queue 5 holds an atomic with no write before it, which waits for a VC1 credit of link 1, and
  // behind it two atomics fenced on peer 37's entry, whose write is lost. The entry expires and is
  // written off while the head still waits. Both atomics must then be discarded, the second one on
  // the lookup made behind the head once the head has left.
  task automatic test_written_off_window();
    int fence_timeout;
    int link;
    int queue;
    int peer;
    int unsigned filler;
    int unsigned head;
    int unsigned lost_write;
    int unsigned fenced[2];
    flit_t flit;
    longint taken;
    longint opened;
    logic [31:0] value;
    int waited;
    fence_timeout = 256;
    link = 1;
    queue = 5;
    peer = queue + 16 * 2;
    // The far end takes its sizes only as it enters INIT, which a test after another has already done.
    far_size[link][ATOMIC] = 1;
    far_power_on_request[link] = 1'b1;
    wait_cycles(2);
    bring_up();
    watchdog_cycles = 8000;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_watch_tags = 1'b1;

    // link 1's far end keeps one atomic, so the link has no VC1 credit left
    far_keep[link] = 1'b1;
    flit = lane_flit(ATOMIC, queue + 16 * 10);
    filler = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    waited = 0;
    while (far_occupancy[link][ATOMIC] != 1) begin
      wait_cycles(1);
      if (++waited > 200) fail("written_off_window: link 1's far end did not take the first atomic");
    end

    flit = lane_flit(ATOMIC, queue + 16 * 11);
    head = id_of(flit);
    send_directed(-1, flit, cycle + 1);
    wait_until_accepted(head, "written_off_window head");

    // the lost write, then two atomics to its peer
    review_send_write(0, peer, 1'b1, lost_write);
    taken = cycle;
    for (int n = 0; n < 2; n++) begin
      flit = lane_flit(ATOMIC, peer);
      fenced[n] = id_of(flit);
      send_directed(-1, flit, cycle + 1);
    end
    foreach (fenced[n]) wait_until_accepted(fenced[n], "written_off_window fenced atomic");
    wait_cycles(40);
    if (afq_ref_model::queue_depth(queue) != 3 || review_atomic_edge.exists(head))
      fail($sformatf("written_off_window: queue %0d holds %0d atomics with link 1 out of VC1 credit", queue,
                     afq_ref_model::queue_depth(queue)));

    // expiry, quarantine and write-off while the head waits
    mark_ready0();
    while (ready0_first_low < 0) begin
      wait_cycles(1);
      if (cycle > taken + 2 * fence_timeout + 64) fail("written_off_window: peer 37's entry did not expire");
    end
    ready0_mark = -1;
    afq_ref_model::entry_expired();
    review_wait_writes_open(2 * fence_timeout + 64, opened);
    if (opened < 0) fail("written_off_window: writes still held after the quarantine");
    afq_tb_scoreboard::writes_written_off(peer, opened);
    wait_cycles(40);
    review_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, value);
    if (value[15:0] != 16'd0 || review_atomic_edge.exists(head))
      fail($sformatf("written_off_window: DISCARDED_ATOMICS %0d before the head left", value[15:0]));
    $display("written_off_window: entry of peer %0d expired at %0d, written off by %0d, head still waiting", peer,
             ready0_first_low, opened + 16);

    // the credit comes back
    far_keep[link] = 1'b0;
    waited = 0;
    while (!review_atomic_edge.exists(head)) begin
      wait_cycles(1);
      if (++waited > 300) fail("written_off_window: the head did not leave once link 1 had VC1 credit");
    end
    wait_cycles(100);
    review_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, value);
    foreach (fenced[n]) begin
      if (review_atomic_edge.exists(fenced[n]))
        fail($sformatf("written_off_window: atomic %0d of 2 to peer %0d, accepted before its written-off entry's lost write was, left link %0d at edge %0d",
                       n + 1, peer, link, review_atomic_edge[fenced[n]]));
    end
    if (value[15:0] != 16'd2)
      fail($sformatf("written_off_window: DISCARDED_ATOMICS reads %0d after the head left, 2 expected", value[15:0]));
    $display("written_off_window: head left at edge %0d, both fenced atomics discarded", review_atomic_edge[head]);
    afq_ref_model::discard_doomed(peer);
    afq_tb_scoreboard::collect_discards();
    review_watch_tags = 1'b0;
    drain("written_off_window");
  endtask

  // A NAK WITH NOTHING TO REPLAY
  // The far end takes every flit of the link and then sends a NAK whose acknowledgment is the
  // link's next sequence number. Nothing is unacknowledged, so no replay may start.
  task automatic mutants_nak_round(int link);
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    longint nak_edge;
    int waited;
    for (int n = 0; n < 6; n++) send_directed(link, lane_flit(DATA, 60 + link), cycle + 1);
    waited = 0;
    while (directed_lane[link].size() != 0 || afq_tb_scoreboard::outstanding() != 0 || far_block_unacked[link] != 0 ||
           far_dut_unacked[link] != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("nak_nothing_unacked: link %0d holds %0d unacknowledged flits", link,
                                         far_block_unacked[link]));
    end
    wait_cycles(20);
    reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(16 * link), replays_before, read_response);

    far_nak_drive_cycle[link] = -1;
    far_force_nak[link] = 1'b1;
    while (far_nak_drive_cycle[link] < 0) review_step();
    nak_edge = far_nak_drive_cycle[link] + 1;
    while (cycle < nak_edge + 40) begin
      review_step();
      if (link_tx_valid[link] === 1'b1)
        fail($sformatf("nak_nothing_unacked: link %0d sends a flit of seq %0d at edge %0d, %0d cycles after a NAK that acknowledged every flit it had sent",
                       link, link_tx_hdr[link][9:0], cycle, cycle - nak_edge));
    end
    reg_read(afq_ref_model::ADDR_LINK_REPLAYS + 12'(16 * link), replays_after, read_response);
    if (replays_after != replays_before)
      fail($sformatf("nak_nothing_unacked: LINK%0d_REPLAYS rose by %0d for a NAK with nothing to replay", link,
                     replays_after - replays_before));
    $display("nak_nothing_unacked: link %0d idle after the NAK at edge %0d, LINK%0d_REPLAYS still %0d", link, nak_edge,
             link, replays_after);

    // the link carries new flits again
    for (int n = 0; n < 6; n++) send_directed(link, lane_flit(DATA, 60 + link), cycle + 1);
    waited = 0;
    while (directed_lane[link].size() != 0 || afq_tb_scoreboard::outstanding() != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("nak_nothing_unacked: link %0d did not carry new flits after the NAK", link));
    end
  endtask

  task automatic test_nak_nothing_unacked();
    bring_up();
    for (int link = 0; link < 4; link++) mutants_nak_round(link);
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 60;
    wait_cycles(200);
    drain("nak_nothing_unacked");
  endtask

  // EXPIRY TURNED OFF
  // Peer 3's write is lost and its entry passes one period boundary, so it would expire at the next.
  // FENCE_TIMEOUT then goes to 0, and the entry must never expire, however long it waits. The wait
  // covers 65,536 cycles, the longest period that the 16-bit register can give. Expiry is turned on
  // again at the end, to free the entry.
  localparam longint EXPIRY_OFF_WAIT = 65600;

  task automatic test_expiry_off();
    int fence_timeout;
    longint boundary;
    longint first;
    longint off_edge;
    longint opened;
    int unsigned lost_write;
    logic [31:0] value;
    fence_timeout = 256;
    bring_up();
    watchdog_cycles = EXPIRY_OFF_WAIT + 8000;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_find_boundary(40, fence_timeout, boundary);

    // taken just after a boundary, at risk from the next
    first = boundary;
    while (first < cycle + 16) first += longint'(fence_timeout);
    review_send_write(0, 3, 1'b1, lost_write, first + 2);
    review_wait_until(first + longint'(fence_timeout) + 32);
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, 0);
    off_edge = cycle;
    if (off_edge > first + 2 * longint'(fence_timeout) - 16)
      fail($sformatf("expiry_off: FENCE_TIMEOUT written to 0 only at %0d, the entry may expire at %0d", off_edge,
                     first + 2 * fence_timeout));
    $display("expiry_off: peer 3's entry taken at %0d, FENCE_TIMEOUT 0 from %0d", first + 2, off_edge);

    mark_ready0();
    while (cycle < off_edge + EXPIRY_OFF_WAIT) begin
      wait_cycles(256);
      if (ready0_first_low >= 0) begin
        review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, value);
        fail($sformatf("expiry_off: ready[0] fell on every lane at %0d, %0d cycles after FENCE_TIMEOUT was written to 0, with EXPIRED_ENTRIES %0d; with expiry off peer 3's entry must neither expire nor hold writes",
                       ready0_first_low, ready0_first_low - off_edge, value[15:0]));
      end
    end
    ready0_mark = -1;
    review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, value);
    if (value[15:0] != 16'd1)
      fail($sformatf("expiry_off: EXPIRED_ENTRIES reads %0d, only peer 40's entry expired before", value[15:0]));
    review_read(afq_ref_model::ADDR_STATUS, value);
    if (value[28] !== 1'b0) fail($sformatf("expiry_off: STATUS %h shows an entry in quarantine", value));

    // expiry on again
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, fence_timeout);
    mark_ready0();
    while (ready0_first_low < 0) begin
      wait_cycles(1);
      if (cycle > off_edge + EXPIRY_OFF_WAIT + 2 * fence_timeout + 200)
        fail("expiry_off: peer 3's entry did not expire once FENCE_TIMEOUT was set again");
    end
    ready0_mark = -1;
    afq_ref_model::entry_expired();
    review_wait_writes_open(2 * fence_timeout + 64, opened);
    if (opened < 0) fail("expiry_off: writes still held after the quarantine");
    afq_tb_scoreboard::writes_written_off(3, opened);
    drain("expiry_off");
  endtask

  // OLD HANDSHAKE HEADERS IN UP
  // With the link UP and idle, one header of the far end is replaced by an INIT or a READY of the
  // session the link has taken, with a good CRC. The link must ignore it and stay UP. The header is
  // replaced after the far end has driven its cycle, so the far end's own state is not touched.
  function automatic bit mutants_replace_code(int link, logic [1:0] code);
    header_t header;
    case (link)
      0: begin
        header = gen_link[0].u_far_end.out_hdr;
        if (gen_link[0].u_far_end.out_valid || header[21:20] != CODE_ACK) return 1'b0;
        header[21:20] = code;
        gen_link[0].u_far_end.out_hdr = header;
        gen_link[0].u_far_end.out_crc = crc32(header, 1'b0, gen_link[0].u_far_end.out_flit);
      end
      1: begin
        header = gen_link[1].u_far_end.out_hdr;
        if (gen_link[1].u_far_end.out_valid || header[21:20] != CODE_ACK) return 1'b0;
        header[21:20] = code;
        gen_link[1].u_far_end.out_hdr = header;
        gen_link[1].u_far_end.out_crc = crc32(header, 1'b0, gen_link[1].u_far_end.out_flit);
      end
      2: begin
        header = gen_link[2].u_far_end.out_hdr;
        if (gen_link[2].u_far_end.out_valid || header[21:20] != CODE_ACK) return 1'b0;
        header[21:20] = code;
        gen_link[2].u_far_end.out_hdr = header;
        gen_link[2].u_far_end.out_crc = crc32(header, 1'b0, gen_link[2].u_far_end.out_flit);
      end
      default: begin
        header = gen_link[3].u_far_end.out_hdr;
        if (gen_link[3].u_far_end.out_valid || header[21:20] != CODE_ACK) return 1'b0;
        header[21:20] = code;
        gen_link[3].u_far_end.out_hdr = header;
        gen_link[3].u_far_end.out_crc = crc32(header, 1'b0, gen_link[3].u_far_end.out_flit);
      end
    endcase
    return 1'b1;
  endfunction

  task automatic mutants_old_handshake(int link, logic [1:0] code);
    session_t session;
    longint sent_edge;
    int waited;
    string name;
    name = (code == CODE_INIT) ? "INIT" : "READY";
    session = block_session[link];
    waited = 0;
    forever begin
      @(negedge core_clk);
      #0.1;
      if (mutants_replace_code(link, code)) break;
      if (++waited > 200) fail($sformatf("old_handshake_in_up: far end %0d sent no idle ACK header in 200 cycles", link));
    end
    sent_edge = cycle + 1;

    // round trip of the pins, both CRC stages and the header pipeline, with margin
    while (cycle < sent_edge + 24) begin
      review_step();
      if (link_tx_hdr[link][21:20] == CODE_INIT || link_tx_hdr[link][21:20] == CODE_READY ||
          session_of(link_tx_hdr[link]) !== session)
        fail($sformatf("old_handshake_in_up: link %0d sends code %0d of session %0d at edge %0d, %0d cycles after an old %s header of the session it had taken; UP must ignore it",
                       link, link_tx_hdr[link][21:20], session_of(link_tx_hdr[link]), cycle, cycle - sent_edge, name));
    end
    if (far_state[link] != 2) fail($sformatf("old_handshake_in_up: far end %0d left UP after an old %s header", link, name));
    $display("old_handshake_in_up: link %0d stayed UP in session %0d after an old %s header at edge %0d", link, session,
             name, sent_edge);
  endtask

  task automatic test_old_handshake_in_up();
    int waited;
    bring_up();
    for (int link = 0; link < 4; link++) begin
      mutants_old_handshake(link, CODE_READY);
      mutants_old_handshake(link, CODE_INIT);

      // the link still carries flits both ways
      for (int n = 0; n < 6; n++) send_directed(link, lane_flit(DATA, 40 + link), cycle + 1);
      send_directed(-1, lane_flit(ATOMIC, 8 + link), cycle + 1);
      far_send_count[link] = 6;
      far_send_pct[link] = 50;
      waited = 0;
      while (directed_lane[link].size() != 0 || directed_atomic.size() != 0 || afq_tb_scoreboard::outstanding() != 0 ||
             far_send_count[link] != 0) begin
        wait_cycles(1);
        if (++waited > 400) fail($sformatf("old_handshake_in_up: link %0d did not carry flits after the old headers", link));
      end
      far_send_pct[link] = 0;
      far_send_count[link] = -1;
    end
    drain("old_handshake_in_up");
  endtask

  // FAR-END LIMITS PAST 2048
  // Every far end offers 2000 credits on VC0 to VC2, so its cumulative limits pass 2048 after 48
  // returns and set their top bit. The credit is still the limit less the flits spent, modulo
  // 4096, and must not count as zero. Atomics go to each link by peer, the rest by the lanes.
  localparam int LARGE_FAR_SIZE = 2000;
  localparam int LARGE_ATOMICS = 120;

  task automatic test_large_far_limits();
    int sent_before[4];
    int waited;
    for (int i = 0; i < 4; i++) begin
      for (int v = 0; v < 3; v++) far_size[i][v] = LARGE_FAR_SIZE;
      far_power_on_request[i] = 1'b1;
    end
    wait_cycles(2);
    bring_up();
    for (int i = 0; i < 4; i++) sent_before[i] = far_rx_flits[i];

    // atomics first, so that VC1 passes 2048 on every link
    for (int n = 0; n < LARGE_ATOMICS; n++) begin
      for (int link = 0; link < 4; link++) send_directed(-1, lane_flit(ATOMIC, link + 4 * (n % 8)), cycle + 1);
    end
    waited = 0;
    while (directed_atomic.size() != 0 || afq_tb_scoreboard::outstanding() != 0) begin
      wait_cycles(1);
      if (++waited > 8 * LARGE_ATOMICS + 600) begin
        for (int link = 0; link < 4; link++)
          $display("large_far_limits: link %0d delivered %0d atomics", link, far_rx_flits[link] - sent_before[link]);
        fail($sformatf("large_far_limits: %0d atomics not accepted and %0d flits outstanding %0d cycles after %0d atomics per link were sent; a far-end limit past 2048 must still give credit",
                       directed_atomic.size(), afq_tb_scoreboard::outstanding(), waited, LARGE_ATOMICS));
      end
    end
    for (int link = 0; link < 4; link++)
      $display("large_far_limits: link %0d delivered %0d atomics", link, far_rx_flits[link] - sent_before[link]);

    // lane traffic takes VC0 and VC2 past 2048
    for (int i = 0; i < 4; i++) fab_send_pct[i] = 60;
    wait_cycles(600);
    drain("large_far_limits");
  endtask

  // CORRUPTED HEADERS FROM THE FIRST CYCLE IN UP
  // The far end restarts the link, and every header that it sends once it is UP again has a bad CRC,
  // so the link sees no acknowledgment in its new session. It has sent nothing there and has nothing
  // to replay, so no flit may leave it and no timeout replay may be counted, however long the
  // corruption lasts. The links are restarted one at a time, so the others keep the lanes ready.
  task automatic mutants_bad_headers_round(int link);
    logic [31:0] timeouts_before;
    logic [31:0] timeouts_after;
    session_t old_session;
    longint up_edge;
    longint watch_end;
    int waited;
    reg_read(afq_ref_model::ADDR_LINK_TIMEOUTS + 12'(16 * link), timeouts_before, read_response);
    old_session = block_session[link];
    far_errors_after[link] = 0;
    far_tx_error_pct[link] = 100;
    block_restarts_allowed[link] = 1;
    review_relink(link);

    // UP in the new session: the far end is UP and the link sends ACK or NAK of a new session
    waited = 0;
    while (far_state[link] != 2 || block_session[link] === old_session ||
           (link_tx_hdr[link][21:20] != CODE_ACK && link_tx_hdr[link][21:20] != CODE_NAK)) begin
      review_step();
      if (++waited > 200) fail($sformatf("bad_headers_after_up: link %0d not UP 200 cycles after its far end restarted", link));
    end
    up_edge = cycle;
    if (block_restarts_allowed[link] != 0) fail($sformatf("bad_headers_after_up: link %0d did not restart", link));

    watch_end = up_edge + 2 * longint'(afq_ref_model::replay_timeout) + 64;
    while (cycle < watch_end) begin
      review_step();
      if (link_tx_valid[link] === 1'b1)
        fail($sformatf("bad_headers_after_up: link %0d sends a flit of seq %0d at edge %0d, %0d cycles after it came UP in session %0d; it has sent nothing in that session and every header of its far end since was corrupted",
                       link, link_tx_hdr[link][9:0], cycle, cycle - up_edge, block_session[link]));
      if (far_state[link] != 2) fail($sformatf("bad_headers_after_up: far end %0d left UP", link));
    end
    reg_read(afq_ref_model::ADDR_LINK_TIMEOUTS + 12'(16 * link), timeouts_after, read_response);
    if (timeouts_after[15:0] != timeouts_before[15:0])
      fail($sformatf("bad_headers_after_up: LINK%0d_TIMEOUTS rose by %0d with nothing sent", link,
                     timeouts_after[15:0] - timeouts_before[15:0]));
    far_tx_error_pct[link] = 0;
    $display("bad_headers_after_up: link %0d sent no flit in %0d cycles of corrupted headers after UP in session %0d", link,
             watch_end - up_edge, block_session[link]);

    // the link carries flits once the headers are good again
    send_directed(-1, lane_flit(ATOMIC, 12 + link), cycle + 1);
    waited = 0;
    while (directed_atomic.size() != 0 || afq_tb_scoreboard::outstanding() != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("bad_headers_after_up: link %0d did not carry an atomic after the corruption", link));
    end
  endtask

  task automatic test_bad_headers_after_up();
    bring_up();
    for (int link = 0; link < 4; link++) mutants_bad_headers_round(link);
    for (int i = 0; i < 4; i++) begin
      fab_send_pct[i] = 60;
      far_send_pct[i] = 40;
    end
    wait_cycles(300);
    drain("bad_headers_after_up");
  endtask

  // REPLAY TIMEOUT OF 1 AND 2
  // A limit this short times out every flit before its acknowledgment can return, so each link
  // replays until it is acknowledged and new flits wait. An idle link has nothing to time out and must
  // still take new flits, so atomics sent to every link in turn must all leave.
  task automatic mutants_short_timeout(int limit);
    int waited;
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, limit);
    wait_cycles(20);
    for (int round = 0; round < 3; round++) begin
      for (int link = 0; link < 4; link++) begin
        send_directed(-1, lane_flit(ATOMIC, link + 4 * round), cycle + 1);
        send_directed(link, lane_flit(DATA, 20 + link), cycle + 1);
        waited = 0;
        while (directed_atomic.size() != 0 || directed_lane[link].size() != 0 ||
               afq_tb_scoreboard::outstanding() != 0) begin
          wait_cycles(1);
          if (++waited > 300)
            fail($sformatf("short_replay_timeout: with REPLAY_TIMEOUT %0d an atomic to peer %0d, for idle link %0d, was %0s after %0d cycles",
                           limit, link + 4 * round, link,
                           directed_atomic.size() != 0 ? "never accepted" : "not delivered", waited));
        end
        wait_cycles(30);
      end
    end
    $display("short_replay_timeout: REPLAY_TIMEOUT %0d, every idle link took and delivered its atomics", limit);
  endtask

  task automatic test_short_replay_timeout();
    bring_up();
    mutants_short_timeout(2);
    mutants_short_timeout(1);
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 256);
    for (int i = 0; i < 4; i++) begin
      fab_send_pct[i] = 60;
      far_send_pct[i] = 40;
    end
    wait_cycles(200);
    drain("short_replay_timeout");
  endtask

  // ENTRIES TAKEN BY NEW PEERS
  // The tracker fills to 44 entries, the most that writes can take, and leaves the last four in the
  // lanes' pool slots. A later write to a new peer on every lane then takes those four. The entry of
  // each write is read from the tag that it carries on its link.
  bit mutants_entry_seen[REVIEW_ENTRIES];
  int unsigned mutants_write_ids[$];
  int mutants_write_entries[$];

  function automatic int mutants_entries_seen();
    int count;
    count = 0;
    foreach (mutants_entry_seen[e]) if (mutants_entry_seen[e]) count++;
    return count;
  endfunction

  function automatic string mutants_entries_missed();
    string text;
    text = "";
    foreach (mutants_entry_seen[e]) if (!mutants_entry_seen[e]) text = {text, $sformatf(" %0d", e)};
    return text;
  endfunction

  task automatic mutants_take_entries(string where, int peers[$], int lanes[$], bit lose_ack);
    flit_t flit;
    int waited;
    int entry;
    bit open;
    mutants_write_ids.delete();
    mutants_write_entries.delete();
    for (int i = 0; i < 4; i++) far_lose_ack_pct[i] = lose_ack ? 100 : 0;
    foreach (peers[n]) begin
      flit = lane_flit(WRITE, peers[n]);
      mutants_write_ids.push_back(id_of(flit));
      send_directed(lanes[n], flit, cycle + 1);
    end

    // accepted and taken by the far ends
    waited = 0;
    open = 1'b1;
    while (open) begin
      wait_cycles(1);
      open = 1'b0;
      foreach (mutants_write_ids[n]) begin
        if (!afq_ref_model::writes.exists(mutants_write_ids[n]) || afq_tb_scoreboard::pending.exists(mutants_write_ids[n]))
          open = 1'b1;
      end
      waited++;
      if (open && waited > 600)
        fail($sformatf("%s: writes to %0d new peers not all taken by the far ends after %0d cycles", where, peers.size(),
                       waited));
    end
    wait_cycles(1);
    for (int i = 0; i < 4; i++) far_lose_ack_pct[i] = 0;

    foreach (mutants_write_ids[n]) begin
      if (!review_write_entry.exists(mutants_write_ids[n]))
        fail($sformatf("%s: the write to peer %0d was not seen on a link", where, peers[n]));
      entry = review_write_entry[mutants_write_ids[n]];
      foreach (mutants_write_entries[k]) begin
        if (mutants_write_entries[k] == entry)
          fail($sformatf("%s: writes to new peers %0d and %0d both tagged entry %0d", where, peers[k], peers[n], entry));
      end
      mutants_write_entries.push_back(entry);
      if (entry < REVIEW_ENTRIES) mutants_entry_seen[entry] = 1'b1;
      if (lose_ack) afq_ref_model::writes_lost(peers[n]);
    end
  endtask

  // WRITTEN-OFF WINDOWS ON EVERY ENTRY
  // The case of written_off_window on every tracker entry. Each link keeps one atomic, so it has no
  // VC1 credit, and every queue of a round holds an atomic to a peer without writes at its head.
  // Each peer of the round takes an entry with a lost write, and two atomics to it follow. The
  // entries expire and are written off while the heads wait. Once the credits return, every fenced
  // atomic must be discarded, and all but the first of each queue are looked up behind their head
  // only after the write-off.
  localparam int EVERY_ENTRY_TIMEOUT = 256;

  task automatic mutants_written_off_round(string where, int peers[$], int lanes[$]);
    int queues[$];
    int unsigned fillers[$];
    int unsigned heads[$];
    int unsigned fenced[$];
    int fenced_index[$];
    int entries[$];
    flit_t flit;
    logic [31:0] discarded_before;
    logic [31:0] expired_before;
    logic [31:0] value;
    longint taken;
    longint accepted_by;
    longint opened;
    int waited;
    bit known;
    bit open;
    int wrong;
    review_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, discarded_before);
    review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, expired_before);

    // every link keeps one atomic and has no VC1 credit left
    for (int link = 0; link < 4; link++) begin
      far_keep[link] = 1'b1;
      flit = lane_flit(ATOMIC, link + 16 * 31);
      fillers.push_back(id_of(flit));
      send_directed(-1, flit, cycle + 1);
    end
    waited = 0;
    open = 1'b1;
    while (open) begin
      wait_cycles(1);
      open = 1'b0;
      foreach (fillers[k]) if (!afq_ref_model::released_edge.exists(fillers[k]) || afq_tb_scoreboard::pending.exists(fillers[k])) open = 1'b1;
      for (int link = 0; link < 4; link++) if (far_occupancy[link][ATOMIC] != 1) open = 1'b1;
      waited++;
      if (open && waited > 300) fail($sformatf("%s: the far ends did not each keep one atomic", where));
    end

    // a head without writes in every queue of the round
    foreach (peers[n]) begin
      known = 1'b0;
      foreach (queues[k]) if (queues[k] == peers[n] % 16) known = 1'b1;
      if (!known) queues.push_back(peers[n] % 16);
    end
    foreach (queues[k]) begin
      flit = lane_flit(ATOMIC, queues[k] + 16 * 30);
      heads.push_back(id_of(flit));
      send_directed(-1, flit, cycle + 1);
    end
    foreach (heads[k]) wait_until_accepted(heads[k], {where, ", head"});

    // lost writes, then two atomics to each peer
    mutants_take_entries(where, peers, lanes, 1'b1);
    entries = mutants_write_entries;
    taken = cycle;
    foreach (peers[n]) begin
      for (int k = 0; k < 2; k++) begin
        flit = lane_flit(ATOMIC, peers[n]);
        fenced.push_back(id_of(flit));
        fenced_index.push_back(n);
        send_directed(-1, flit, cycle + 1);
      end
    end
    foreach (fenced[k]) wait_until_accepted(fenced[k], {where, ", fenced atomic"});
    accepted_by = cycle;

    // expiry, quarantine and write-off while the heads wait
    waited = 0;
    do begin
      wait_cycles(16);
      review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, value);
      if (cycle > taken + 3 * EVERY_ENTRY_TIMEOUT + 64)
        fail($sformatf("%s: EXPIRED_ENTRIES rose by %0d of %0d by %0d cycles after the lost writes", where,
                       value[15:0] - expired_before[15:0], peers.size(), cycle - taken));
    end while (value[15:0] - expired_before[15:0] < 16'(peers.size()));
    if (value[15:0] - expired_before[15:0] != 16'(peers.size()))
      fail($sformatf("%s: EXPIRED_ENTRIES rose by %0d for %0d lost writes", where, value[15:0] - expired_before[15:0],
                     peers.size()));
    foreach (peers[n]) afq_ref_model::entry_expired();
    review_wait_writes_open(3 * EVERY_ENTRY_TIMEOUT + 64, opened);
    if (opened < 0) fail($sformatf("%s: writes still held after the quarantine", where));
    if (accepted_by >= opened)
      fail($sformatf("%s: the fenced atomics were accepted by %0d, after the quarantine ended at %0d", where, accepted_by,
                     opened));
    foreach (peers[n]) afq_tb_scoreboard::writes_written_off(peers[n], opened);
    wait_cycles(40);
    review_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, value);
    if (value[15:0] != discarded_before[15:0])
      fail($sformatf("%s: DISCARDED_ATOMICS rose by %0d before any head left", where, value[15:0] - discarded_before[15:0]));
    foreach (heads[k]) begin
      if (review_atomic_edge.exists(heads[k]))
        fail($sformatf("%s: the head of queue %0d left at edge %0d with no VC1 credit", where, queues[k],
                       review_atomic_edge[heads[k]]));
    end
    $display("%s: %0d entries expired and written off by %0d, heads still waiting", where, peers.size(), opened + 16);

    // the credits come back; a fenced atomic that leaves is reported with its entry
    afq_tb_scoreboard::soft_order = 1'b1;
    for (int link = 0; link < 4; link++) far_keep[link] = 1'b0;
    waited = 0;
    open = 1'b1;
    while (open) begin
      wait_cycles(1);
      open = 1'b0;
      foreach (heads[k]) if (!review_atomic_edge.exists(heads[k])) open = 1'b1;
      waited++;
      if (open && waited > 600) fail($sformatf("%s: the heads did not leave once the links had VC1 credit", where));
    end
    waited = 0;
    do begin
      wait_cycles(16);
      waited += 16;
      review_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, value);
    end while (value[15:0] - discarded_before[15:0] < 16'(fenced.size()) && waited < 600);
    wait_cycles(60);
    review_read(afq_ref_model::ADDR_DISCARDED_ATOMICS, value);
    afq_tb_scoreboard::soft_order = 1'b0;
    wrong = 0;
    foreach (fenced[k]) begin
      if (review_atomic_edge.exists(fenced[k])) begin
        fault($sformatf("%s: atomic %0d of 2 to peer %0d, fenced on entry %0d whose write was lost, left link %0d at edge %0d after the entry was written off",
                        where, k % 2 + 1, peers[fenced_index[k]], entries[fenced_index[k]], peers[fenced_index[k]] % 4,
                        review_atomic_edge[fenced[k]]));
        wrong++;
      end
    end
    if (value[15:0] - discarded_before[15:0] != 16'(fenced.size()))
      fault($sformatf("%s: DISCARDED_ATOMICS rose by %0d after the heads left, %0d expected", where,
                      value[15:0] - discarded_before[15:0], fenced.size()));
    if (wrong != 0 || value[15:0] - discarded_before[15:0] != 16'(fenced.size()))
      fail($sformatf("%s: %0d fenced atomics left their links", where, wrong));
    foreach (peers[n]) afq_ref_model::discard_doomed(peers[n]);
    afq_tb_scoreboard::collect_discards();

    // the written-off entries are freed
    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      review_read(afq_ref_model::ADDR_STATUS, value);
      if (waited > 300) fail($sformatf("%s: STATUS still shows %0d entries in use", where, value[14:8]));
    end while (value[14:8] != 7'd0);
    $display("%s: %0d fenced atomics discarded, entries%s freed", where, fenced.size(),
             $sformatf("%p", entries));
  endtask

  task automatic test_written_off_every_entry();
    int peers[$];
    int lanes[$];
    int round;
    for (int i = 0; i < 4; i++) begin
      far_size[i][ATOMIC] = 1;
      far_power_on_request[i] = 1'b1;
    end
    wait_cycles(2);
    bring_up();
    watchdog_cycles = 12000;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, EVERY_ENTRY_TIMEOUT);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_watch_tags = 1'b1;
    foreach (mutants_entry_seen[e]) mutants_entry_seen[e] = 1'b0;

    // 44 entries, two or three in each queue
    for (int n = 0; n < 44; n++) begin
      peers.push_back(n % 16 + 16 * (20 + n / 16));
      lanes.push_back(n % 4);
    end
    mutants_written_off_round("written_off_every_entry, round 1", peers, lanes);

    // the entries left in the pool slots
    round = 2;
    while (mutants_entries_seen() < REVIEW_ENTRIES) begin
      if (round > 4) fail($sformatf("written_off_every_entry: entries%s never taken", mutants_entries_missed()));
      peers.delete();
      lanes.delete();
      for (int lane = 0; lane < 4; lane++) begin
        peers.push_back(lane + 16 * (21 + round));
        lanes.push_back(lane);
      end
      mutants_written_off_round($sformatf("written_off_every_entry, round %0d", round), peers, lanes);
      round++;
    end
    review_watch_tags = 1'b0;
    drain("written_off_every_entry");
  endtask

  // WRITES OUTSTANDING ON EVERY ENTRY
  // Acknowledgments are held and expiry is off, so every entry taken keeps a count above zero and
  // stays in use. New peers fill the tracker, each with an atomic behind its write, then four
  // entries are freed and a new peer on every lane takes the four left in the pool slots, until
  // every entry has held a write. STATUS[14:8] must count every peer with a write outstanding, no
  // atomic may leave before its write is acknowledged, and no acknowledgment may be dropped.
  task automatic mutants_in_use(string where, int expected);
    logic [31:0] status;
    wait_cycles(30);
    review_read(afq_ref_model::ADDR_STATUS, status);
    if (int'(status[14:8]) != expected)
      fail($sformatf("%s: STATUS shows %0d entries in use with writes outstanding to %0d peers", where, status[14:8],
                     expected));
  endtask

  task automatic test_count_every_entry();
    int peers[$];
    int lanes[$];
    int unsigned held[$];
    int held_entries[$];
    int unsigned freed;
    int next_peer;
    int round;
    int waited;
    string where;
    bring_up();
    watchdog_cycles = 8000;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, 0);
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_watch_tags = 1'b1;
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    foreach (mutants_entry_seen[e]) mutants_entry_seen[e] = 1'b0;

    next_peer = 600;
    for (int n = 0; n < 44; n++) begin
      peers.push_back(next_peer++);
      lanes.push_back(n % 4);
    end
    round = 1;
    forever begin
      where = $sformatf("count_every_entry, round %0d", round);
      mutants_take_entries(where, peers, lanes, 1'b0);
      foreach (mutants_write_ids[n]) begin
        held.push_back(mutants_write_ids[n]);
        held_entries.push_back(mutants_write_entries[n]);
        send_directed(-1, lane_flit(ATOMIC, peers[n]), cycle + 1);
      end
      mutants_in_use(where, held.size());
      wait_cycles(40);
      mutants_in_use(where, held.size());
      $display("%s: %0d entries in use, %0d of %0d entries have held a write", where, held.size(), mutants_entries_seen(),
               REVIEW_ENTRIES);
      if (mutants_entries_seen() == REVIEW_ENTRIES) break;
      if (round >= 4) fail($sformatf("count_every_entry: entries%s never taken", mutants_entries_missed()));

      // four entries freed
      for (int k = 0; k < 4; k++) far_free_acks[held[k]] = 1'b1;
      waited = 0;
      for (int k = 0; k < 4; k++) begin
        freed = held.pop_front();
        void'(held_entries.pop_front());
        while (!afq_ref_model::writes[freed].acked) begin
          wait_cycles(1);
          if (++waited > 300) fail($sformatf("%s: a released acknowledgment did not arrive", where));
        end
      end
      mutants_in_use(where, held.size());

      // a new peer on every lane
      peers.delete();
      lanes.delete();
      for (int lane = 0; lane < 4; lane++) begin
        peers.push_back(next_peer++);
        lanes.push_back(lane);
      end
      round++;
    end

    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    drain("count_every_entry");
    reg_expect(afq_ref_model::ADDR_DROPPED_ACKS, 32'd0, "DROPPED_ACKS");
    reg_expect(afq_ref_model::ADDR_STATUS, 32'h0000_000F, "STATUS");
    review_watch_tags = 1'b0;
  endtask

  // TEST SELECTION
  initial begin
    int order;
    wait (selected);
    if (planned("both_resets_next_count")) begin
      order = plan_index("both_resets_next_count");
      wait (turn == order);
      test_both_resets_next_count();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("written_off_window")) begin
      order = plan_index("written_off_window");
      wait (turn == order);
      test_written_off_window();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("nak_nothing_unacked")) begin
      order = plan_index("nak_nothing_unacked");
      wait (turn == order);
      test_nak_nothing_unacked();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("expiry_off")) begin
      order = plan_index("expiry_off");
      wait (turn == order);
      test_expiry_off();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("old_handshake_in_up")) begin
      order = plan_index("old_handshake_in_up");
      wait (turn == order);
      test_old_handshake_in_up();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("large_far_limits")) begin
      order = plan_index("large_far_limits");
      wait (turn == order);
      test_large_far_limits();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("bad_headers_after_up")) begin
      order = plan_index("bad_headers_after_up");
      wait (turn == order);
      test_bad_headers_after_up();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("short_replay_timeout")) begin
      order = plan_index("short_replay_timeout");
      wait (turn == order);
      test_short_replay_timeout();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("written_off_every_entry")) begin
      order = plan_index("written_off_every_entry");
      wait (turn == order);
      test_written_off_every_entry();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("count_every_entry")) begin
      order = plan_index("count_every_entry");
      wait (turn == order);
      test_count_every_entry();
      next_test();
    end
  end
