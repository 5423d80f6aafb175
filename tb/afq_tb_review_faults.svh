  // TRANSMIT PORT WATCH
  // Lane flits are followed by id just after each rising edge, as the ports show the edge's value. A
  // flit shown again on its link under its first sequence number is a replay.
  localparam longint FAULTS_REPLAY_BOUND = 40;   // REPLAY_TIMEOUT write to the timeout replay
  localparam longint FAULTS_NEW_BOUND = 40;      // acceptance to the first showing of a new flit
  localparam longint FAULTS_HEAD_BOUND = 64;     // eligible head to its release

  longint faults_shown_edge[int unsigned];
  int faults_shown_link[int unsigned];
  logic [9:0] faults_shown_seq[int unsigned];
  longint faults_again_edge[int unsigned];       // first showing again, as a replay
  bit faults_last_replay[4];                     // the last cycle in UP showed a replayed flit
  logic [1:0] faults_last_code[4];
  int faults_restarts[4];                        // INIT headers that follow ACK or NAK
  int faults_restarts_in_replay[4];
  longint faults_restart_edge[4];                // edge of the last such INIT header
  longint faults_timeout_handshake;              // last AW handshake at REPLAY_TIMEOUT
  bit faults_aw_seen;

  function automatic void faults_watch(int link);
    logic [1:0] code;
    int unsigned id;
    code = link_tx_hdr[link][21:20];
    if (core_rst_n !== 1'b1) begin
      faults_last_code[link] = CODE_INIT;
      faults_last_replay[link] = 1'b0;
      return;
    end
    if (code == CODE_INIT && (faults_last_code[link] == CODE_ACK || faults_last_code[link] == CODE_NAK)) begin
      faults_restarts[link]++;
      faults_restart_edge[link] = cycle;
      if (faults_last_replay[link]) faults_restarts_in_replay[link]++;
    end
    faults_last_code[link] = code;
    faults_last_replay[link] = 1'b0;
    if (link_tx_valid[link] !== 1'b1 || (code != CODE_ACK && code != CODE_NAK)) return;
    id = id_of(link_tx_flit[link]);
    if (!faults_shown_edge.exists(id)) begin
      faults_shown_edge[id] = cycle;
      faults_shown_link[id] = link;
      faults_shown_seq[id] = link_tx_hdr[link][9:0];
    end else if (faults_shown_link[id] == link && faults_shown_seq[id] == link_tx_hdr[link][9:0]) begin
      faults_last_replay[link] = 1'b1;
      if (!faults_again_edge.exists(id)) faults_again_edge[id] = cycle;
    end
  endfunction

  initial begin
    faults_timeout_handshake = -1;
    for (int i = 0; i < 4; i++) faults_last_code[i] = CODE_INIT;
    forever begin
      @(posedge core_clk);
      #0.1;
      for (int i = 0; i < 4; i++) faults_watch(i);
    end
  end

  always @(negedge core_clk) begin
    if (axil_awvalid === 1'b1 && axil_awready === 1'b1) begin
      if (!faults_aw_seen && axil_awaddr == afq_ref_model::ADDR_REPLAY_TIMEOUT) faults_timeout_handshake = cycle;
      faults_aw_seen = 1'b1;
    end else begin
      faults_aw_seen = 1'b0;
    end
  end

  // FIRST INIT HEADER AFTER A FAR-END RESTART
  // Link 0 carries a data flit in nearly every cycle when its far end restarts, first alone and then
  // 1 to 12 cycles after a NAK, so that the restart meets the replay. The far-end model checks that
  // every INIT and READY header has seq 0 and no flit.
  task automatic faults_far_restart(string where, int link, longint at);
    int waited;
    int unsigned dropped[$];
    far_reset_at[link] = at;
    review_wait_until(at + 1);
    waited = 0;
    while (block_restarts_allowed[link] != 0) begin
      wait_cycles(1);
      if (++waited > 300) fail($sformatf("%s: link %0d did not restart after its far end reset at cycle %0d", where, link, at));
    end
    wait_links_up(where);
    wait_cycles(40);

    // The restart drops up to five flits given to the link and not yet sent. Any other link has
    // long since sent what was accepted around the restart.
    foreach (afq_tb_scoreboard::pending[id]) begin
      if (!afq_tb_scoreboard::pending[id].seen && afq_tb_scoreboard::pending[id].accept_edge <= faults_restart_edge[link] + 8)
        dropped.push_back(id);
    end
    if (dropped.size() > 5)
      fail($sformatf("%s: %0d lane flits accepted by edge %0d never sent, five at most may be dropped by the restart of link %0d at edge %0d",
                     where, dropped.size(), faults_restart_edge[link] + 8, link, faults_restart_edge[link]));
    foreach (dropped[n]) begin
      afq_tb_scoreboard::old_session_ids[dropped[n]] = 1'b1;
      afq_tb_scoreboard::pending.delete(dropped[n]);
    end
  endtask

  task automatic test_review_init_header();
    string where;
    int link;
    int met_before;
    longint nak;
    where = "review_init_header";
    link = 0;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      fab_send_pct[i] = 100;
      fab_kind_weight[i] = '{0, 0, 1, 0};
    end
    wait_cycles(100);

    // restart alone
    for (int n = 0; n < 4; n++) faults_far_restart(where, link, cycle + 2 + longint'(n));
    $display("%s: %0d restarts of link %0d without a NAK", where, faults_restarts[link], link);

    // restart after a NAK for one flit that the far end did not take
    met_before = faults_restarts_in_replay[link];
    for (int offset = 0; offset < 12; offset++) begin
      far_deaf[link] = 1'b1;
      nak = cycle + 2;
      far_nak_at[link] = nak;
      faults_far_restart(where, link, nak + 1 + longint'(offset));
      if (far_nak_drive_cycle[link] != nak)
        fail($sformatf("%s: far end %0d sent no NAK at cycle %0d", where, link, nak));
    end
    $display("%s: %0d restarts of link %0d in all, %0d of them in the cycle after a replayed flit", where,
             faults_restarts[link], link, faults_restarts_in_replay[link]);
    if (faults_restarts_in_replay[link] == met_before)
      fail($sformatf("%s: no restart of link %0d met its replay", where, link));
    drain(where);
  endtask

  // CRC COUNT AFTER A CORE RESET
  // Far end 1 takes none of the block's cycles for a while, so it stays UP through a core reset of 10
  // cycles and sends one data flit with a good CRC, captured at link1_rx at edge r + k, where r is the
  // first edge that samples core_rst_n high. No cycle carries a bad CRC, so every LINK<i>_CRC must
  // read 0. Both phases of cfg_clk are swept.
  task automatic test_review_crc_after_reset();
    string where;
    logic [31:0] value;
    longint start;
    longint release_edge;
    int sent;
    string edge_name;
    where = "review_crc_after_reset";
    bring_up();
    far_kind_weight[1] = '{0, 0, 1};
    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k <= 12; k++) begin
        if ((cycle + 11) % 2 != longint'(phase)) wait_cycles(1);
        if (phase == 1) edge_name = "rising";
        else edge_name = "falling";
        sent = far_tx_new[1];
        core_reset_assert();
        afq_ref_model::core_reset_begin(0, cycle);
        start = cycle;
        release_edge = start + 11;
        far_send_at[1] = release_edge - 1 + longint'(k);
        far_blind_until[1] = release_edge + 16;
        wait_cycles(10);
        void'(afq_tb_scoreboard::core_reset_done());
        afq_ref_model::core_reset_end();
        core_reset_release();
        wait_links_up(where);
        check_sessions(where);
        if (far_tx_new[1] != sent + 1)
          fail($sformatf("%s: far end 1 sent %0d flits around the reset released at edge %0d, one intended", where,
                         far_tx_new[1] - sent, release_edge));
        for (int i = 0; i < 4; i++) begin
          review_read(afq_ref_model::ADDR_LINK_CRC + 12'(16 * i), value);
          if (value[15:0] != 16'd0)
            fault($sformatf("%s: LINK%0d_CRC reads %0d after the core reset released at edge %0d (cfg_clk %s at r), good flit at link1_rx at edge r + %0d",
                            where, i, value[15:0], release_edge, edge_name, k));
        end
      end
    end
    drain(where);
  endtask

  // REPLAY_TIMEOUT LOWERED BELOW THE RUNNING COUNT
  // One atomic leaves on link 0 with REPLAY_TIMEOUT at 400, and its far end keeps its acknowledgment
  // field. Once the timer has counted past the new value, REPLAY_TIMEOUT is lowered. The timeout
  // replay must follow within the timer's own pipeline, and a new atomic for link 0 after it.
  task automatic faults_timeout_round(string where, int round, int limit, int count);
    flit_t first;
    flit_t second;
    int unsigned first_id;
    int unsigned second_id;
    longint first_edge;
    longint handshake;
    longint replay_edge;
    longint accept;
    int waited;

    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 400);
    far_freeze_ack[0] = 1'b1;
    wait_cycles(4);
    first = lane_flit(ATOMIC, 32 * round);
    first_id = id_of(first);
    send_directed(-1, first, cycle + 1);
    waited = 0;
    while (!faults_shown_edge.exists(first_id)) begin
      wait_cycles(1);
      if (++waited > 100) fail($sformatf("%s: atomic to peer %0d not sent", where, 32 * round));
    end
    first_edge = faults_shown_edge[first_id];
    if (faults_shown_link[first_id] != 0) fail($sformatf("%s: atomic to peer %0d left on link %0d", where, 32 * round,
                                                         faults_shown_link[first_id]));

    // the handshake comes some four cycles after the call
    review_wait_until(first_edge + longint'(count) - 4);
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, limit);
    handshake = faults_timeout_handshake;
    if (handshake < first_edge) fail($sformatf("%s: no AW handshake seen for REPLAY_TIMEOUT", where));
    if (faults_again_edge.exists(first_id) && faults_again_edge[first_id] < handshake)
      fail($sformatf("%s: atomic replayed at edge %0d, before REPLAY_TIMEOUT was lowered at %0d", where,
                     faults_again_edge[first_id], handshake));

    second = lane_flit(ATOMIC, 32 * round + 16);
    second_id = id_of(second);
    send_directed(-1, second, cycle + 1);
    while (!faults_again_edge.exists(first_id)) begin
      wait_cycles(1);
      if (cycle > handshake + FAULTS_REPLAY_BOUND)
        fail($sformatf("%s: no replay on link 0 by edge %0d, %0d cycles after REPLAY_TIMEOUT went from 400 to %0d at edge %0d; the atomic left at edge %0d, so the timer had counted about %0d",
                       where, cycle, cycle - handshake, limit, handshake, first_edge, handshake - first_edge));
    end
    replay_edge = faults_again_edge[first_id];
    wait_until_accepted(second_id, where);
    accept = afq_ref_model::accepted_edge[second_id];
    while (!faults_shown_edge.exists(second_id)) begin
      wait_cycles(1);
      if (cycle > accept + FAULTS_NEW_BOUND)
        fail($sformatf("%s: atomic to peer %0d, accepted at edge %0d, not sent on link 0 by edge %0d; the replay came at edge %0d",
                       where, 32 * round + 16, accept, cycle, replay_edge));
    end
    if (faults_shown_edge[second_id] <= replay_edge)
      fail($sformatf("%s: new atomic sent at edge %0d, ahead of the replay at edge %0d", where,
                     faults_shown_edge[second_id], replay_edge));
    $display("%s: REPLAY_TIMEOUT 400 to %0d at edge %0d with the timer at about %0d, replay at edge %0d (%0d cycles later), new atomic at edge %0d",
             where, limit, handshake, handshake - first_edge, replay_edge, replay_edge - handshake,
             faults_shown_edge[second_id]);
    if (round == 0) $display("FIGURE timeout_lowered_to_replay_cycles %0d", replay_edge - handshake);

    far_freeze_ack[0] = 1'b0;
    waited = 0;
    while (afq_tb_scoreboard::outstanding() != 0 || far_block_unacked[0] != 0) begin
      wait_cycles(1);
      if (++waited > 200) fail($sformatf("%s: link 0 not acknowledged once the far end's ack moved on", where));
    end
    wait_cycles(10);
  endtask

  task automatic test_review_timeout_below_count();
    string where;
    int limits[5];
    int counts[5];
    where = "review_timeout_below_count";
    limits = '{34, 13, 60, 13, 60};
    counts = '{133, 67, 199, 199, 67};
    bring_up();
    foreach (limits[n]) faults_timeout_round(where, n, limits[n], counts[n]);
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 256);
    drain(where);
  endtask

  // TIMEOUT REPLAY IN A RELEASE RUN
  // Sixty atomics to peer 40 wait behind one write, and far end 0 stops moving its ack field once
  // the write is in. The write's acknowledgment then lets the run go at one atomic per cycle, and
  // REPLAY_TIMEOUT goes from 2000 to 13, below the running count, while the run streams. Link 0 must
  // send every atomic of the run as a new flit once, in acceptance order and with consecutive seq.
  // With assertions compiled in, input_flit_never_dropped in the partition stops a losing run before
  // this check does, which still covers netlists and runs without them.
  localparam int RUN_PEER = 40;
  localparam int RUN_LENGTH = 60;
  localparam longint RUN_SEND_BOUND = 1500;      // REPLAY_TIMEOUT write to the last new atomic

  bit run_watching;
  int unsigned run_ids[$];                       // the run in acceptance order
  int run_index[int unsigned];
  logic [9:0] run_sent_seq[int unsigned];
  int unsigned run_seq_id[int];                  // flit first sent under each seq of link 0
  bit run_seq_known;
  logic [9:0] run_top_seq;
  int run_next;
  longint run_first_edge;
  longint run_replays[$];                        // edges of replayed flits

  function automatic string run_text(int index);
    int unsigned id;
    id = run_ids[index];
    return $sformatf("atomic %0d of %0d (%08h, accepted at edge %0d)", index + 1, RUN_LENGTH, id,
                     afq_ref_model::accepted_edge[id]);
  endfunction

  function automatic void run_watch(string where);
    logic [1:0] code;
    logic [9:0] seq;
    int unsigned id;
    int index;
    code = link_tx_hdr[0][21:20];
    if (!run_watching || core_rst_n !== 1'b1 || link_tx_valid[0] !== 1'b1) return;
    if (code != CODE_ACK && code != CODE_NAK) return;
    seq = link_tx_hdr[0][9:0];
    id = id_of(link_tx_flit[0]);

    // replayed copy
    if (run_seq_id.exists(int'(seq))) begin
      if (run_seq_id[int'(seq)] != id)
        fail($sformatf("%s: link 0 sent %08h as seq %0d at edge %0d, seq %0d first carried %08h", where, id, seq,
                       cycle, seq, run_seq_id[int'(seq)]));
      run_replays.push_back(cycle);
      return;
    end

    // new flit
    if (run_seq_known && seq != run_top_seq + 10'd1)
      fail($sformatf("%s: link 0 sent %08h as seq %0d at edge %0d, the newest seq was %0d", where, id, seq, cycle,
                     run_top_seq));
    run_seq_known = 1'b1;
    run_top_seq = seq;
    run_seq_id[int'(seq)] = id;
    if (!run_index.exists(id)) return;
    index = run_index[id];
    if (index < run_next)
      fail($sformatf("%s: %s sent again as new seq %0d at edge %0d, first sent as seq %0d", where, run_text(index),
                     seq, cycle, run_sent_seq[id]));
    if (index > run_next)
      fail($sformatf("%s: %s never sent, link 0 sent %s as seq %0d at edge %0d%s", where, run_text(run_next),
                     run_text(index), seq, cycle,
                     (run_next > 0) ? $sformatf(" after %s as seq %0d", run_text(run_next - 1),
                                               run_sent_seq[run_ids[run_next - 1]]) : ""));
    if (index > 0 && seq != run_sent_seq[run_ids[index - 1]] + 10'd1)
      fail($sformatf("%s: %s sent as seq %0d at edge %0d, %s went as seq %0d", where, run_text(index), seq, cycle,
                     run_text(index - 1), run_sent_seq[run_ids[index - 1]]));
    if (index == 0) run_first_edge = cycle;
    run_sent_seq[id] = seq;
    run_next = index + 1;
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      #0.1;
      run_watch("review_timeout_release_run");
    end
  end

  task automatic test_review_timeout_release_run();
    string where;
    flit_t write;
    flit_t flit;
    int unsigned write_id;
    int unsigned ids[$];
    int unsigned id;
    int naks;
    int waited;
    int streamed;
    longint handshake;
    longint replay_edge;
    where = "review_timeout_release_run";
    bring_up();
    for (int i = 0; i < 4; i++) begin
      far_drain_min[i] = 0;
      far_drain_max[i] = 0;
      far_hold_acks[i] = 1'b1;
    end
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 2000);
    wait_cycles(4);

    run_ids.delete();
    run_index.delete();
    run_sent_seq.delete();
    run_seq_id.delete();
    run_replays.delete();
    run_seq_known = 1'b0;
    run_next = 0;
    run_first_edge = -1;
    run_watching = 1'b1;
    naks = far_naks_sent[0];

    // write, then the run behind it
    write = lane_flit(WRITE, RUN_PEER);
    write_id = id_of(write);
    send_directed(0, write, cycle + 1);
    wait_until_accepted(write_id, where);
    for (int n = 0; n < RUN_LENGTH; n++) begin
      flit = lane_flit(ATOMIC, RUN_PEER);
      ids.push_back(id_of(flit));
      send_directed(-1, flit, cycle + 1);
    end

    // ack field frozen once the write is in
    waited = 0;
    while (afq_tb_scoreboard::pending.exists(write_id)) begin
      wait_cycles(1);
      if (++waited > 100) fail($sformatf("%s: write to peer %0d not delivered by far end 0", where, RUN_PEER));
    end
    if (faults_shown_link[write_id] != 0)
      fail($sformatf("%s: write to peer %0d left on link %0d", where, RUN_PEER, faults_shown_link[write_id]));
    far_freeze_ack[0] = 1'b1;

    // acceptance order
    foreach (ids[n]) wait_until_accepted(ids[n], where);
    for (int n = 1; n < ids.size(); n++) begin
      for (int k = n; k > 0 && afq_ref_model::accepted_edge[ids[k]] < afq_ref_model::accepted_edge[ids[k - 1]]; k--) begin
        id = ids[k];
        ids[k] = ids[k - 1];
        ids[k - 1] = id;
      end
    end
    foreach (ids[n]) begin
      run_ids.push_back(ids[n]);
      run_index[ids[n]] = n;
    end
    $display("%s: write %08h at edge %0d, atomics accepted at edges %0d to %0d", where, write_id,
             afq_tb_scoreboard::sent_edge[write_id], afq_ref_model::accepted_edge[run_ids[0]],
             afq_ref_model::accepted_edge[run_ids[RUN_LENGTH - 1]]);

    // release run
    wait_cycles(4);
    far_ack_release[0] = 1;
    waited = 0;
    while (run_first_edge < 0) begin
      wait_cycles(1);
      if (++waited > 200)
        fail($sformatf("%s: no atomic of the run sent on link 0 by edge %0d, write acknowledgment let go at %0d", where,
                       cycle, cycle - longint'(waited)));
    end

    // the handshake comes some four cycles after the call
    review_wait_until(run_first_edge + 15);
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 13);
    handshake = faults_timeout_handshake;
    if (handshake <= run_first_edge) fail($sformatf("%s: no AW handshake seen for REPLAY_TIMEOUT", where));
    streamed = 0;
    foreach (run_ids[n]) if (faults_shown_edge.exists(run_ids[n]) && faults_shown_edge[run_ids[n]] <= handshake) streamed++;
    if (streamed < 4 || streamed > RUN_LENGTH - 16)
      fail($sformatf("%s: %0d atomics of the run sent by the REPLAY_TIMEOUT handshake at edge %0d, the run must still stream",
                     where, streamed, handshake));
    $display("%s: REPLAY_TIMEOUT 2000 to 13 at edge %0d, timer at about %0d, %0d atomics of the run sent", where,
             handshake, handshake - run_first_edge, streamed);

    // every atomic sent new
    while (run_next < RUN_LENGTH) begin
      wait_cycles(1);
      if (cycle > handshake + RUN_SEND_BOUND)
        fail($sformatf("%s: %s not sent on link 0 by edge %0d, %0d cycles after REPLAY_TIMEOUT went to 13 at edge %0d",
                       where, run_text(run_next), cycle, cycle - handshake, handshake));
    end

    // acknowledgments move again
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 256);
    far_freeze_ack[0] = 1'b0;
    waited = 0;
    while (afq_tb_scoreboard::outstanding() != 0 || far_block_unacked[0] != 0) begin
      wait_cycles(1);
      if (++waited > 400) fail($sformatf("%s: link 0 not acknowledged once the far end's ack moved on", where));
    end
    wait_cycles(10);
    run_watching = 1'b0;

    // timeout replay
    replay_edge = -1;
    foreach (run_replays[n]) begin
      if (run_replays[n] <= handshake)
        fail($sformatf("%s: flit replayed on link 0 at edge %0d, before REPLAY_TIMEOUT was lowered at edge %0d", where,
                       run_replays[n], handshake));
      if (replay_edge < 0) replay_edge = run_replays[n];
    end
    if (replay_edge < 0)
      fail($sformatf("%s: no replay on link 0 after REPLAY_TIMEOUT went from 2000 to 13 at edge %0d", where, handshake));
    if (replay_edge > handshake + FAULTS_REPLAY_BOUND)
      fail($sformatf("%s: first replay on link 0 at edge %0d, %0d cycles after REPLAY_TIMEOUT went to 13 at edge %0d",
                     where, replay_edge, replay_edge - handshake, handshake));
    if (far_naks_sent[0] != naks)
      fail($sformatf("%s: far end 0 sent %0d NAKs, the replays must come from the timer", where,
                     far_naks_sent[0] - naks));
    $display("%s: first replay at edge %0d, %0d replayed flits, atomics of the run sent as seq %0d to %0d, the last at edge %0d",
             where, replay_edge, run_replays.size(), run_sent_seq[run_ids[0]], run_sent_seq[run_ids[RUN_LENGTH - 1]],
             faults_shown_edge[run_ids[RUN_LENGTH - 1]]);
    $display("FIGURE timeout_release_run_to_replay_cycles %0d", replay_edge - handshake);
    drain(where);
  endtask

  // ACKNOWLEDGMENT IN THE CYCLE OF A TIMER HIT
  // Link 1 holds a few atomics while its far end keeps its ack field and takes no flit, so that with
  // REPLAY_TIMEOUT at 1 to 3 the timer replays them over and over. The far end then takes the first
  // one or two from the replays and lets its ack field move at chosen edges, swept over a whole
  // replay period, so that some advancing acknowledgments meet a timer hit. Every timeout replay
  // from then on must start at link1_tx at exactly the edge that the Transmitter rules of the
  // interface document give.
  localparam int HIT_LINK = 1;
  localparam int HIT_PEER = 37;
  localparam int HIT_TAKE = 0;
  localparam int HIT_ACKS = 1;
  localparam int HIT_WAIT = 2;
  localparam int HIT_CLEAN = 3;

  int hit_limit;                                 // REPLAY_TIMEOUT of the case
  int hit_count;                                 // atomics of the case
  int hit_spacing;                               // edges between the two openings, 0 for one
  int hit_phase;
  string hit_text;
  logic [9:0] hit_base;                          // seq of the first atomic
  logic [9:0] hit_far_next;                      // next flit the far end is to take
  int hit_rx_before;
  longint hit_empty_edge;                        // first atomic, sent into an empty buffer
  longint hit_first_open;                        // falling edges with the ack field let go
  longint hit_second_open;
  logic [9:0] hit_ack;                           // ack field last captured at link1_rx
  longint hit_ack_edge[int];                     // capture of each advancing ack field, by value
  longint hit_acks[$];                           // advancing acks of the sweep
  logic [9:0] hit_ack_values[$];
  longint hit_replayed[$];                       // edges of replayed flits
  bit hit_shown;
  logic [9:0] hit_shown_seq;
  longint hit_last_replayed;
  logic [9:0] hit_last_seq;
  bit hit_checking;
  longint hit_checked_edge;                      // first replay from the final ack field
  longint hit_expected_edge;
  int hit_starts_checked;
  int hit_misses;

  function automatic longint hit_latest(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // what link 1 shows at this edge
  function automatic void hit_observe(string where);
    logic [9:0] ack;
    logic [9:0] seq;
    logic [1:0] code;
    longint expected;
    longint from_ack;
    longint from_replay;
    longint from_empty;

    if (far_rx_flits[HIT_LINK] - hit_rx_before != int'(10'(hit_far_next - hit_base)))
      fail($sformatf("%s: far end %0d took %0d flits of the case, %0d intended", where, HIT_LINK,
                     far_rx_flits[HIT_LINK] - hit_rx_before, 10'(hit_far_next - hit_base)));

    // acknowledgment
    code = link_rx_hdr[HIT_LINK][21:20];
    if (code == CODE_ACK || code == CODE_NAK) begin
      ack = link_rx_hdr[HIT_LINK][19:10];
      if (ack != hit_ack) begin
        if (10'(ack - hit_ack) > 10'(hit_count))
          fail($sformatf("%s: ack field %0d at link%0d_rx at edge %0d, last %0d", where, ack, HIT_LINK, cycle, hit_ack));
        hit_ack = ack;
        hit_ack_edge[int'(ack)] = cycle;
        if (hit_phase == HIT_ACKS) begin
          hit_acks.push_back(cycle);
          hit_ack_values.push_back(ack);
        end
      end
    end

    // flits, all of them replays once the first sends are done
    hit_shown = 1'b0;
    code = link_tx_hdr[HIT_LINK][21:20];
    if (link_tx_valid[HIT_LINK] !== 1'b1 || (code != CODE_ACK && code != CODE_NAK)) return;
    seq = link_tx_hdr[HIT_LINK][9:0];
    if (10'(seq - hit_base) >= 10'(hit_count))
      fail($sformatf("%s: link %0d sent seq %0d at edge %0d, the case holds seq %0d to %0d", where, HIT_LINK, seq,
                     cycle, hit_base, 10'(hit_base + 10'(hit_count - 1))));
    hit_shown = 1'b1;
    hit_shown_seq = seq;

    // replay start, timed from the ports
    if (hit_checking && !(hit_last_replayed == cycle - 1 && seq == hit_last_seq + 10'd1)) begin
      from_replay = hit_last_replayed + longint'(hit_limit) + 3;
      from_empty = hit_empty_edge + longint'(hit_limit) + 3;
      from_ack = -1;
      if (hit_ack_edge.exists(int'(seq))) from_ack = hit_ack_edge[int'(seq)] + longint'(hit_limit) + 8;
      else if (seq != hit_base)
        fail($sformatf("%s: replay from seq %0d at edge %0d, which no ack field at link%0d_rx made the oldest", where,
                       seq, cycle, HIT_LINK));
      expected = hit_latest(from_ack, hit_latest(from_replay, from_empty));
      hit_starts_checked++;
      if (cycle != expected) begin
        hit_misses++;
        fault($sformatf("%s: %s: timeout replay from seq %0d at link%0d_tx at edge %0d, expected at %0d (%s%0d after the previous replay's last flit at %0d, %0d after the first flit at %0d)",
                        where, hit_text, seq, HIT_LINK, cycle, expected,
                        (from_ack >= 0) ? $sformatf("%0d after the ack field %0d at link%0d_rx at %0d, ", from_ack,
                                                   seq, HIT_LINK, hit_ack_edge[int'(seq)]) : "",
                        from_replay, hit_last_replayed, from_empty, hit_empty_edge));
      end
      if (hit_phase == HIT_WAIT && seq == hit_ack && cycle > hit_ack_edge[int'(seq)]) begin
        hit_checked_edge = cycle;
        hit_expected_edge = expected;
      end
    end
    hit_last_replayed = cycle;
    hit_last_seq = seq;
    hit_replayed.push_back(cycle);
  endfunction

  // the far end acts on these at the falling edge of this cycle
  function automatic void hit_control();
    bit take;
    case (hit_phase)
      HIT_TAKE: take = hit_far_next != hit_base + ((hit_spacing == 0) ? 10'd2 : 10'd1);
      HIT_ACKS: take = hit_spacing > 0 && cycle > hit_first_open && cycle <= hit_second_open
                       && hit_far_next == hit_base + 10'd1;
      HIT_CLEAN: take = 1'b1;
      default: take = 1'b0;
    endcase
    take = take && hit_shown && hit_shown_seq == hit_far_next && hit_far_next != hit_base + 10'(hit_count);
    far_deaf[HIT_LINK] = !take;
    if (take) hit_far_next = hit_far_next + 10'd1;
    far_freeze_ack[HIT_LINK] = !(hit_phase == HIT_CLEAN ||
                                 (hit_phase == HIT_ACKS && (cycle == hit_first_open || cycle == hit_second_open)));
  endfunction

  task automatic hit_step(string where);
    @(posedge core_clk);
    #0.1;
    hit_observe(where);
  endtask

  // An ack field met the hit when the replay it cancelled was due at its capture + 7, which puts the
  // ack's advance in the cycle of the hit.
  function automatic bit hit_met(int index);
    longint due;
    longint last_flit;
    last_flit = -1;
    foreach (hit_replayed[n]) if (hit_replayed[n] <= hit_acks[index] + 6) last_flit = hit_replayed[n];
    due = hit_latest(last_flit + longint'(hit_limit) + 3, hit_empty_edge + longint'(hit_limit) + 3);
    if (index > 0) due = hit_latest(due, hit_acks[index - 1] + longint'(hit_limit) + 8);
    return due == hit_acks[index] + 7;
  endfunction

  task automatic hit_case(string where, int limit, int count, int spacing, int offset, inout int met);
    flit_t flit;
    int unsigned ids[$];
    int waited;
    longint anchor;
    string acks_text;
    bit case_met;

    // atomics sent with the timer off, far end taking nothing
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 0);
    far_freeze_ack[HIT_LINK] = 1'b1;
    far_deaf[HIT_LINK] = 1'b1;
    wait_cycles(2);
    for (int n = 0; n < count; n++) begin
      flit = lane_flit(ATOMIC, HIT_PEER);
      ids.push_back(id_of(flit));
      send_directed(-1, flit, cycle + 1);
    end
    waited = 0;
    foreach (ids[n]) begin
      while (!faults_shown_edge.exists(ids[n])) begin
        wait_cycles(1);
        if (++waited > 200) fail($sformatf("%s: atomic %0d of %0d to peer %0d not sent", where, n + 1, count, HIT_PEER));
      end
    end
    hit_base = faults_shown_seq[ids[0]];
    foreach (ids[n]) begin
      if (faults_shown_link[ids[n]] != HIT_LINK || faults_shown_seq[ids[n]] != hit_base + 10'(n))
        fail($sformatf("%s: atomic %0d of %0d left on link %0d as seq %0d, link %0d seq %0d expected", where, n + 1,
                       count, faults_shown_link[ids[n]], faults_shown_seq[ids[n]], HIT_LINK, hit_base + 10'(n)));
    end
    hit_empty_edge = faults_shown_edge[ids[0]];

    // case state
    hit_limit = limit;
    hit_count = count;
    hit_spacing = spacing;
    hit_text = $sformatf("REPLAY_TIMEOUT %0d, %0d atomics from seq %0d, %s at offset %0d", limit, count, hit_base,
                         (spacing == 0) ? "one ack" : $sformatf("two acks %0d apart", spacing), offset);
    hit_phase = HIT_TAKE;
    hit_far_next = hit_base;
    hit_rx_before = far_rx_flits[HIT_LINK];
    hit_ack = hit_base;
    hit_ack_edge.delete();
    hit_acks.delete();
    hit_ack_values.delete();
    hit_replayed.delete();
    hit_last_replayed = -1;
    hit_checking = 1'b0;
    hit_checked_edge = -1;
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, limit);

    // TAKES, THEN THE LAST FLIT OF A REPLAY AS ANCHOR
    anchor = -1;
    waited = 0;
    while (hit_phase != HIT_CLEAN || hit_far_next != hit_base + 10'(count) || hit_ack != hit_far_next
           || cycle < hit_ack_edge[int'(hit_ack)] + 12) begin
      hit_step(where);
      if (++waited > 400) fail($sformatf("%s: %s not done after %0d cycles", where, hit_text, waited));
      case (hit_phase)
        HIT_TAKE: begin
          if (hit_far_next == hit_base + ((spacing == 0) ? 10'd2 : 10'd1) && hit_shown
              && hit_shown_seq == hit_base + 10'(count - 1)) begin
            anchor = cycle;
            hit_checking = 1'b1;
            hit_first_open = anchor + longint'(offset);
            hit_second_open = hit_first_open + longint'(spacing);
            hit_phase = HIT_ACKS;
          end
        end
        HIT_ACKS: if (cycle > hit_second_open) hit_phase = HIT_WAIT;
        HIT_WAIT: begin
          if (hit_checked_edge >= 0) hit_phase = HIT_CLEAN;
          else if (cycle > hit_ack_edge[int'(hit_ack)] + longint'(limit) + 48)
            fail($sformatf("%s: %s: no timeout replay from seq %0d at link%0d_tx by edge %0d, ack field %0d arrived at %0d",
                           where, hit_text, hit_ack, HIT_LINK, cycle, hit_ack, hit_ack_edge[int'(hit_ack)]));
        end
        default: ;
      endcase
      hit_control();
    end
    far_deaf[HIT_LINK] = 1'b0;
    far_freeze_ack[HIT_LINK] = 1'b0;

    // report
    acks_text = "";
    case_met = 1'b0;
    foreach (hit_acks[n]) begin
      acks_text = {acks_text, $sformatf(" %0d at %0d", hit_ack_values[n], hit_acks[n])};
      if (hit_met(n)) begin
        acks_text = {acks_text, " (met the hit)"};
        case_met = 1'b1;
      end
    end
    if (case_met) met++;
    $display("%s: %s: anchor %0d, ack fields%s, replay from seq %0d at %0d, expected at %0d", where, hit_text,
             anchor, acks_text, hit_ack_values[hit_ack_values.size() - 1], hit_checked_edge, hit_expected_edge);
  endtask

  task automatic test_review_timeout_ack_at_hit();
    string where;
    int limits[6];
    int counts[6];
    int spacings[6];
    int cases;
    int met;
    int met_one;
    int naks;
    where = "review_timeout_ack_at_hit";
    limits = '{1, 1, 1, 2, 2, 3};
    counts = '{3, 5, 3, 3, 5, 3};
    spacings = '{0, 2, 3, 0, 2, 0};
    bring_up();
    naks = far_naks_sent[HIT_LINK];
    hit_starts_checked = 0;
    hit_misses = 0;
    cases = 0;
    met = 0;
    met_one = 0;
    foreach (limits[s]) begin
      for (int offset = 0; offset <= limits[s] + counts[s] + 2; offset++) begin
        hit_case(where, limits[s], counts[s], spacings[s], offset, met);
        cases++;
        if (limits[s] == 1) met_one = met;
      end
    end
    if (far_naks_sent[HIT_LINK] != naks)
      fault($sformatf("%s: far end %0d sent %0d NAKs, the replays must come from the timer", where, HIT_LINK,
                      far_naks_sent[HIT_LINK] - naks));
    if (met_one == 0) fault($sformatf("%s: no ack field met a timer hit at REPLAY_TIMEOUT 1", where));
    $display("%s: %0d cases, %0d timeout replays checked, %0d missed, %0d cases with an ack in the cycle of a hit (%0d at REPLAY_TIMEOUT 1)",
             where, cases, hit_starts_checked, hit_misses, met, met_one);
    $display("FIGURE timeout_ack_at_hit_cases %0d", cases);
    $display("FIGURE timeout_ack_at_hit_met %0d", met);
    reg_write(afq_ref_model::ADDR_REPLAY_TIMEOUT, 256);
    drain(where);
  endtask

  // EVERY QUEUE HEAD RELEASED WHILE OTHERS RUN
  // Fifteen queues each hold atomics behind one write, and 20 atomics per queue come in at the full
  // intake rate, in runs to one peer. The acknowledgments are let go once a given number of atomics
  // is in, so that deep queues release one atomic per cycle while the queue being filled takes its
  // first atomics. A head is ready once its writes are acknowledged and the atomic ahead of it has
  // left, and must leave within FAULTS_HEAD_BOUND cycles.
  task automatic faults_head_round(string where, int run, int let_go_after, int skipped, int peer_base,
                                   output longint worst);
    int unsigned ids[16][$];
    int next[16];
    longint head_ready[16];
    bit reported[16];
    int total;
    int accepted;
    int released;
    int unsigned id;
    longint start;
    longint ready;
    longint ack_cycle;
    string worst_text;
    flit_t flit;

    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    for (int q = 0; q < 16; q++) if (q != skipped) send_directed(q % 4, lane_flit(WRITE, peer_base + q), cycle + 1);
    total = 0;
    for (int round = 0; round < 20 / run; round++) begin
      for (int q = 0; q < 16; q++) begin
        if (q == skipped) continue;
        for (int n = 0; n < run; n++) begin
          flit = lane_flit(ATOMIC, peer_base + q);
          ids[q].push_back(id_of(flit));
          send_directed(-1, flit, cycle + 1);
          total++;
        end
      end
    end

    start = cycle;
    ack_cycle = -1;
    worst = 0;
    worst_text = "";
    for (int q = 0; q < 16; q++) begin
      next[q] = 0;
      head_ready[q] = -1;
      reported[q] = 1'b0;
    end
    released = 0;
    while (released < total) begin
      wait_cycles(1);
      if (cycle > start + 3000)
        fail($sformatf("%s: %0d of %0d atomics released after %0d cycles", where, released, total, cycle - start));

      accepted = 0;
      for (int q = 0; q < 16; q++) begin
        for (int n = 0; n < ids[q].size(); n++) if (afq_ref_model::accepted_edge.exists(ids[q][n])) accepted++;
      end
      if (ack_cycle < 0 && accepted >= let_go_after) begin
        for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
        ack_cycle = cycle;
      end

      // the credit of VC1 is never what holds a head here
      for (int i = 0; i < 4; i++) begin
        if (far_occupancy[i][ATOMIC] > far_size[i][ATOMIC] / 2)
          fail($sformatf("%s: far end %0d holds %0d VC1 flits of %0d", where, i, far_occupancy[i][ATOMIC],
                         far_size[i][ATOMIC]));
      end

      for (int q = 0; q < 16; q++) begin
        while (next[q] < ids[q].size() && afq_ref_model::released_edge.exists(ids[q][next[q]])) begin
          id = ids[q][next[q]];
          if (head_ready[q] >= 0 && afq_ref_model::released_edge[id] - head_ready[q] > worst) begin
            worst = afq_ref_model::released_edge[id] - head_ready[q];
            worst_text = $sformatf("atomic %0d of queue %0d, accepted at edge %0d, ready at %0d, released at %0d",
                                   next[q], q, afq_ref_model::accepted_edge[id], head_ready[q],
                                   afq_ref_model::released_edge[id]);
          end
          head_ready[q] = -1;
          reported[q] = 1'b0;
          next[q]++;
          released++;
        end
        if (next[q] >= ids[q].size()) continue;
        id = ids[q][next[q]];
        if (!afq_ref_model::atomics.exists(id) || afq_ref_model::earliest_release(id) < 0) continue;
        ready = afq_ref_model::earliest_release(id);
        if (next[q] > 0 && afq_ref_model::released_edge[ids[q][next[q] - 1]] + 1 > ready)
          ready = afq_ref_model::released_edge[ids[q][next[q] - 1]] + 1;
        head_ready[q] = ready;
        if (cycle - ready > FAULTS_HEAD_BOUND && !reported[q]) begin
          reported[q] = 1'b1;
          fault($sformatf("%s: atomic %0d of queue %0d (peer %0d, accepted at edge %0d) not released by edge %0d, %0d cycles after it was ready at edge %0d; runs of %0d, acknowledgments let go at cycle %0d with %0d atomics in",
                          where, next[q], q, peer_base + q, afq_ref_model::accepted_edge[id], cycle, cycle - ready,
                          ready, run, ack_cycle, let_go_after));
        end
      end
    end
    $display("%s: runs of %0d, acknowledgments let go with %0d atomics in, all %0d released by edge %0d, longest wait of a ready head %0d cycles (%s)",
             where, run, let_go_after, total, cycle, worst, worst_text);
    wait_cycles(40);
  endtask

  task automatic test_review_head_read_starved();
    string where;
    int runs[5];
    int let_go[5];
    longint worst;
    longint longest;
    where = "review_head_read_starved";
    runs = '{20, 10, 20, 10, 20};
    let_go = '{90, 90, 170, 130, 250};
    bring_up();
    longest = 0;
    foreach (runs[n]) begin
      faults_head_round(where, runs[n], let_go[n], (5 + 7 * n) % 16, 16 * (4 + n), worst);
      if (worst > longest) longest = worst;
    end
    $display("FIGURE head_ready_to_release_max_cycles %0d", longest);
    drain(where);
  endtask

  // TEST SELECTION
  initial begin
    int order;
    wait (selected);
    if (planned("review_init_header")) begin
      order = plan_index("review_init_header");
      wait (turn == order);
      test_review_init_header();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_crc_after_reset")) begin
      order = plan_index("review_crc_after_reset");
      wait (turn == order);
      test_review_crc_after_reset();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_timeout_below_count")) begin
      order = plan_index("review_timeout_below_count");
      wait (turn == order);
      test_review_timeout_below_count();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_timeout_release_run")) begin
      order = plan_index("review_timeout_release_run");
      wait (turn == order);
      test_review_timeout_release_run();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_timeout_ack_at_hit")) begin
      order = plan_index("review_timeout_ack_at_hit");
      wait (turn == order);
      test_review_timeout_ack_at_hit();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("review_head_read_starved")) begin
      order = plan_index("review_head_read_starved");
      wait (turn == order);
      test_review_head_read_starved();
      next_test();
    end
  end
