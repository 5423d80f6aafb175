// Hold queue: sixteen in-order queues of atomics released once their writes are acknowledged.
module afq_hold_queue #(
  parameter int FENCE_ENTRIES = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic enq_valid,
  input  logic [127:0] enq_flit,
  input  logic enq_fenced,
  output logic enq_room,
  output logic [1:0] hq_lk_valid,
  output logic [19:0] hq_lk_peer,
  input  logic [1:0] hq_lk_hit,
  input  logic [13:0] hq_lk_entry,
  input  logic [1:0] hq_lk_doomed,
  input  logic [FENCE_ENTRIES-1:0] entry_zero,
  input  logic [3:0] rel_link_ok,
  output logic rel_pick_valid,
  output logic [1:0] rel_pick_link,
  output logic rel_valid,
  output logic [127:0] rel_flit,
  output logic [10:0] held_atomics,
  input  logic [15:0] head_wait,
  input  logic [FENCE_ENTRIES-1:0] entry_expired,
  input  logic [15:0] lk_queue,
  output logic [27:0] lk_held,
  output logic [15:0] queue_grant,
  input  logic [3:0] sweep_queue,
  output logic [6:0] sweep_held,
  output logic head_overdue,
  output logic discarded
);

  localparam int Q = 16;
  localparam int EW = 7;
  // A run keeps its banks, so a staged write can wait two cycles at the front. Atomics entering the
  // releasing queue one per cycle then leave three writes waiting, and ready[1] counts three more on
  // their way, so six entries keep ready[1] up for them.
  localparam int STAGING = 6;  // enqueue writes waiting for their bank

  // QUEUE STATE
  logic [6:0] count_q [Q];
  logic [5:0] head_q [Q];
  logic [2:0] unwritten_q [Q];      // youngest atoms still in the write staging
  logic [3:0] meta_valid_q [Q];     // peer[9:4] known, indexed from the head
  logic [5:0] meta_peer_q [Q][4];
  logic [3:0] meta_fenced_q [Q];

  // Lookup state of the head and of the atom behind it
  logic [Q-1:0] head_done_q;
  logic [Q-1:0] head_hit_q;
  logic [Q-1:0] head_clear_q;       // sticky: entry seen at zero, or no entry
  logic [Q-1:0] head_doom_q;        // held by a written-off entry's window
  logic [EW-1:0] head_entry_q [Q];
  logic [Q-1:0] next_done_q;
  logic [Q-1:0] next_hit_q;
  logic [Q-1:0] next_clear_q;
  logic [Q-1:0] next_doom_q;
  logic [EW-1:0] next_entry_q [Q];

  logic [Q-1:0] word_valid_q;
  logic [127:0] head_word_q [Q];

  // REQUESTS
  // Each queue's read requests are formed a cycle ahead from its next state, with the release of
  // its head chosen last, so the bank ports start from registers.
  logic [Q-1:0] word_request_q;
  logic [Q-1:0] meta_request_q;
  logic [1:0] meta_offset_q [Q];

  // WRITE STAGING
  logic [3:0] stage_queue_q [STAGING];
  logic [5:0] stage_slot_q [STAGING];
  logic [127:0] stage_data_q [STAGING];
  logic [2:0] stage_read_q;
  logic [2:0] stage_write_q;
  logic [2:0] stage_count_q;
  logic [1:0] stage_wait_q;         // cycles the oldest write has found its bank taken
  logic stage_urgent_q;             // the peer read keeps off its bank in this cycle

  // READS IN FLIGHT
  logic word_land_q;
  logic [3:0] word_land_queue_q;
  logic [1:0] word_land_bank_q;
  logic [127:0] word_read_data;     // the word read at the last edge, whether it lands or leaves
  logic meta_land_q;
  logic [3:0] meta_land_queue_q;
  logic [1:0] meta_land_bank_q;
  logic [1:0] meta_land_index_q;

  // GRANT AND RELEASE
  logic grant_q;
  logic grant_discard_q;
  logic [Q-1:0] grant_onehot_q;
  logic grant_word_q;               // the granted queue has its new head word to read
  logic grant_meta_q;               // and a peer to read
  logic grant_bypass_q;
  logic [3:0] rotate_q;
  logic [3:0] lookup_rotate_q;
  logic [Q-1:0] head_lookup_q;      // lookups chosen at the last edge
  logic [Q-1:0] next_lookup_q;
  logic rel_valid_q;
  logic [3:0] rel_queue_q;
  logic room_q;
  logic room_prev_q;
  logic [10:0] held_q;

  // HEAD WAIT
  logic [15:0] waited_q [Q];        // cycles the head has waited for its writes, saturating
  logic overdue_q;

  // BANKS
  logic [3:0] bank_ce;
  logic [3:0] bank_we;
  logic [7:0] bank_addr [4];
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [4];

  // HELPERS
  function automatic logic [Q-1:0] first_from(input logic [Q-1:0] request, input logic [3:0] start);
    logic [Q-1:0] upper;
    logic [Q-1:0] pool;
    upper = request & ~((Q'(1) << start) - Q'(1));
    pool = (|upper) ? upper : request;
    return pool & (~pool + Q'(1));
  endfunction

  // The same choice with both searches side by side, for the release arbiter.
  function automatic logic [Q-1:0] first_from_fast(input logic [Q-1:0] request, input logic [3:0] start);
    logic [Q-1:0] upper;
    logic [Q-1:0] upper_first;
    logic [Q-1:0] any_first;
    upper = request & ~((Q'(1) << start) - Q'(1));
    upper_first = upper & (~upper + Q'(1));
    any_first = request & (~request + Q'(1));
    return (|upper) ? upper_first : any_first;
  endfunction

  function automatic logic [2:0] stage_after(input logic [2:0] index);
    return (index == 3'(STAGING - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  function automatic logic [3:0] encode(input logic [Q-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int q = 0; q < Q; q++) begin
      if (onehot[q]) begin
        index = index | 4'(q);
      end
    end
    return index;
  endfunction

  function automatic logic zero_of(input logic [FENCE_ENTRIES-1:0] zero, input logic [EW-1:0] entry);
    logic bit_value;
    bit_value = 1'b0;
    for (int e = 0; e < FENCE_ENTRIES; e++) begin
      if (int'(entry) == e) begin
        bit_value = zero[e];
      end
    end
    return bit_value;
  endfunction

  // WORD READS
  // The queue granted at the last edge reads its new head first, so a run releases one per cycle.
  // Other reads take a candidate chosen a cycle ahead, which keeps arbiters off the bank address path.
  // A candidate whose head can leave goes ahead of the grant, since the granted queue is last in
  // the rotation. Any other candidate that loses the port to a grant keeps it and goes first in the
  // next cycle, and candidates take turns in an order of their own, so no read waits for ever.
  logic [Q-1:0] word_candidate_q;
  logic [Q-1:0] meta_candidate_q;
  logic word_wait_q;                // the candidate lost the port to a grant at the last edge
  logic word_ready_q;               // the candidate's head was eligible at the last edge
  logic meta_wait_q;
  logic [3:0] word_turn_q;
  logic [3:0] meta_turn_q;
  logic word_grant_first;
  logic meta_grant_first;
  logic [Q-1:0] present;
  logic [Q-1:0] landing;
  logic [Q-1:0] word_issue;
  logic word_read;
  logic [3:0] word_queue;
  logic [1:0] word_bank;
  logic [3:0] word_row;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      present[q] = count_q[q] != '0;
      landing[q] = word_land_q && word_land_queue_q == 4'(q);
    end
    word_grant_first = grant_word_q && !word_wait_q && !word_ready_q;
    if (word_grant_first) begin
      word_issue = grant_onehot_q;
    end else begin
      word_issue = word_candidate_q & word_request_q;
    end
    word_read = |word_issue;
    word_queue = encode(word_issue);
    word_bank = '0;
    word_row = '0;
    for (int q = 0; q < Q; q++) begin
      if (word_issue[q]) begin
        word_bank = word_bank | head_q[q][1:0];
        word_row = word_row | head_q[q][5:2];
      end
    end
  end

  // HEAD ELIGIBILITY AND RELEASE ARBITRATION
  // A head still waiting on an entry that has expired, or held by the window of a written-off
  // entry of its peer, is discarded in its release slot. A head already cleared is released,
  // because its entry may since have been freed and taken again. An atomic that was not fenced
  // when accepted never hits, so it waits for nothing.
  logic [Q-1:0] head_ready;
  logic [Q-1:0] head_discard;
  logic [Q-1:0] pickable;
  logic [Q-1:0] pick;
  logic [3:0] pick_queue;
  logic [Q-1:0] head_zero;
  logic [Q-1:0] next_zero;
  logic [Q-1:0] head_expired;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      head_zero[q] = zero_of(entry_zero, head_entry_q[q]);
      next_zero[q] = zero_of(entry_zero, next_entry_q[q]);
      head_expired[q] = zero_of(entry_expired, head_entry_q[q]);
      head_ready[q] = head_done_q[q] && !head_doom_q[q] && (head_clear_q[q] || !head_hit_q[q] || head_zero[q]);
      head_discard[q] = head_done_q[q] && (head_doom_q[q] || (head_hit_q[q] && !head_clear_q[q] && head_expired[q]));
      pickable[q] = present[q] && ((head_ready[q] && rel_link_ok[q[1:0]]) || head_discard[q])
                    && (word_valid_q[q] || landing[q] || word_issue[q]);
      word_request_next_ok[q] = (head_ready[q] && rel_link_ok[q[1:0]]) || head_discard[q];
    end
    pick = first_from_fast(pickable, rotate_q);
    pick_queue = encode(pick);
    rel_pick_valid = |(pick & ~head_discard);
    rel_pick_link = pick_queue[1:0];
  end

  // META READS
  logic [Q-1:0] meta_choice;
  logic meta_read;
  logic [3:0] meta_queue;
  logic [5:0] meta_slot;
  logic [1:0] meta_bank;

  always_comb begin
    meta_grant_first = grant_meta_q && !meta_wait_q;
    if (meta_grant_first) begin
      meta_choice = grant_onehot_q;
    end else begin
      meta_choice = meta_candidate_q & meta_request_q;
    end
    meta_queue = encode(meta_choice);
    meta_slot = '0;
    for (int q = 0; q < Q; q++) begin
      if (meta_choice[q]) begin
        meta_slot = meta_slot | (head_q[q] + {4'b0, meta_offset_q[q]});
      end
    end
    meta_bank = meta_slot[1:0];
    // Staged writes wait for both reads, so a run keeps one release a cycle. A run leaves each bank
    // free two cycles in four. A write kept out longer is an urgent one, and the peer read then keeps
    // off its bank. Word reads never give way, since every release needs one.
    meta_read = (|meta_choice) && !(word_read && meta_bank == word_bank)
                && !(stage_urgent_q && meta_bank == stage_bank);
  end

  // BANK PORTS
  logic stage_write;
  logic [1:0] stage_bank;

  always_comb begin
    stage_bank = stage_slot_q[stage_read_q][1:0];
    stage_write = stage_count_q != '0 && !(word_read && word_bank == stage_bank)
                  && !(meta_read && meta_bank == stage_bank);
    bank_wdata = stage_data_q[stage_read_q];
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = {stage_queue_q[stage_read_q], stage_slot_q[stage_read_q][5:2]};
      if (word_read && word_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = {word_queue, word_row};
      end else if (meta_read && meta_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = {meta_queue, meta_slot[5:2]};
      end else if (stage_write && stage_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
      end
    end
  end

  // One word read per cycle, so a landing and a bypass to the release register never meet.
  assign word_read_data = bank_rdata[word_land_bank_q];

  afq_sram_bank u_hq_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[0]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[0])
  );

  afq_sram_bank u_hq_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[1]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[1])
  );

  afq_sram_bank u_hq_bank2 (
    .clk(clk),
    .ce(bank_ce[2]),
    .we(bank_we[2]),
    .addr(bank_addr[2]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[2])
  );

  afq_sram_bank u_hq_bank3 (
    .clk(clk),
    .ce(bank_ce[3]),
    .we(bank_we[3]),
    .addr(bank_addr[3]),
    .wdata(bank_wdata),
    .rdata(bank_rdata[3])
  );

  // HEAD LOOKUPS
  // Port 0 serves heads and port 1 the atom behind a head, so a run needs one lookup a cycle. Both
  // are chosen at the last edge, so the tracker sees registered requests.
  logic [5:0] head_peer;
  logic [5:0] next_peer;

  always_comb begin
    head_peer = '0;
    next_peer = '0;
    for (int q = 0; q < Q; q++) begin
      if (head_lookup_q[q]) begin
        head_peer = head_peer | meta_peer_q[q][0];
      end
      if (next_lookup_q[q]) begin
        next_peer = next_peer | meta_peer_q[q][1];
      end
    end
    hq_lk_valid = {|next_lookup_q, |head_lookup_q};
    hq_lk_peer[9:0] = {head_peer, encode(head_lookup_q)};
    hq_lk_peer[19:10] = {next_peer, encode(next_lookup_q)};
  end

  // ENQUEUE
  // Every atomic has the same kind, so bit 1 of the stored word carries its fence flag. The bit is
  // cleared again at release.
  logic [127:0] enq_word;
  logic unused_kind;
  logic [3:0] enq_queue;
  logic [5:0] enq_slot;
  logic enq_bypass;
  logic enq_stage;

  always_comb begin
    enq_word = {enq_flit[127:2], enq_fenced, enq_flit[0]};
    unused_kind = enq_flit[1];
    enq_queue = enq_flit[7:4];
    enq_slot = head_q[enq_queue] + count_q[enq_queue][5:0];
    enq_bypass = '0;
    for (int q = 0; q < Q; q++) begin
      enq_bypass = enq_bypass | (enq_valid && enq_queue == 4'(q) && count_q[q] == '0);
    end
    enq_stage = enq_valid && !enq_bypass;
  end

  // NEXT STATE
  // Values ending in _kept hold when the head stays, those ending in _moved when it is released.
  // The enqueue arrives late, so its share of each value is added last.
  logic [2:0] stage_count_next;
  logic [Q-1:0] enq_here;
  logic [Q-1:0] room_kept;
  logic [Q-1:0] room_moved;
  logic room_next;
  logic [Q-1:0] word_load;
  logic [127:0] word_data [Q];
  logic [3:0] meta_valid_next [Q];
  logic [5:0] meta_peer_next [Q][4];
  logic [3:0] meta_fenced_next [Q];
  logic [Q-1:0] word_request_kept;
  logic [Q-1:0] word_request_moved;
  logic [Q-1:0] meta_request_kept;
  logic [Q-1:0] meta_request_moved;
  logic [1:0] meta_offset_kept [Q];
  logic [1:0] meta_offset_moved [Q];
  logic [Q-1:0] head_request_stay;  // lookup requests of heads that stay, before the enqueue
  logic [Q-1:0] head_request_new;   // the enqueue into an empty queue
  logic [Q-1:0] head_request_moved;
  logic [Q-1:0] next_request_stay;
  logic [Q-1:0] next_request_new;
  logic [Q-1:0] next_request_moved;
  logic [Q-1:0] head_lookup_next;
  logic [Q-1:0] next_lookup_next;
  logic [3:0] lookup_rotate_next;
  logic [Q-1:0] head_first;
  logic [Q-1:0] head_ahead;
  logic [Q-1:0] next_first;
  logic [Q-1:0] next_second;
  logic [Q-1:0] next_first_ahead;
  logic [Q-1:0] next_second_ahead;
  logic [Q-1:0] next_entering;
  logic [Q-1:0] word_candidate_next;
  logic [Q-1:0] meta_candidate_next;
  logic word_lost;
  logic word_ready_next;
  logic [Q-1:0] word_request_next_ok;   // heads that could leave once their word is read
  logic meta_lost;
  logic [3:0] word_turn_next;
  logic [3:0] meta_turn_next;
  logic [7:0] room_limit;

  // queues met before the first requester, from the start of the rotation
  function automatic logic [Q-1:0] ahead_of(input logic [Q-1:0] first, input logic [3:0] start);
    logic [Q-1:0] from_start;
    from_start = ~((Q'(1) << start) - Q'(1));
    if (first == '0) begin
      return '1;
    end else if (|(first & from_start)) begin
      return from_start & (first - Q'(1));
    end else begin
      return from_start | (first - Q'(1));
    end
  endfunction

  always_comb begin
    room_limit = 8'd63 - {7'b0, room_q} - {7'b0, room_prev_q};
    stage_count_next = stage_count_q + {2'b0, enq_stage} - {2'b0, stage_write};

    for (int q = 0; q < Q; q++) begin
      logic [6:0] stored;               // atoms already in their bank
      logic [6:0] need;
      logic bypass_here;
      logic write_here;
      logic [5:0] readable_at_least;    // bit m: at least m+1 readable after this cycle's writes
      logic [3:0] known;                // meta_valid_next, from the head
      logic [3:0] landing_at;           // meta read landing, from the head
      logic [1:0] land_place;

      enq_here[q] = enq_valid && enq_queue == 4'(q);
      bypass_here = enq_here[q] && count_q[q] == '0;
      write_here = stage_write && stage_queue_q[stage_read_q] == 4'(q);
      stored = count_q[q] - {4'b0, unwritten_q[q]};
      for (int m = 0; m < 6; m++) begin
        need = 7'(m + 1);
        readable_at_least[m] = stored >= need || ((bypass_here || write_here) && stored >= need - 7'd1);
      end

      // room, judged on the count after this cycle's release
      room_kept[q] = enq_here[q] ? {1'b0, count_q[q]} < room_limit : {1'b0, count_q[q]} <= room_limit;
      room_moved[q] = enq_here[q] ? {1'b0, count_q[q]} <= room_limit : {1'b0, count_q[q]} <= room_limit + 8'd1;

      // peers known ahead of the head, shifted down when the head is released
      meta_valid_next[q] = meta_valid_q[q];
      meta_peer_next[q] = meta_peer_q[q];
      meta_fenced_next[q] = meta_fenced_q[q];
      land_place = meta_land_index_q - head_q[q][1:0];
      if (meta_land_q && meta_land_queue_q == 4'(q)) begin
        meta_valid_next[q][land_place] = 1'b1;
        meta_peer_next[q][land_place] = bank_rdata[meta_land_bank_q][13:8];
        meta_fenced_next[q][land_place] = bank_rdata[meta_land_bank_q][1];
      end
      if (landing[q]) begin
        meta_valid_next[q][0] = 1'b1;
        meta_peer_next[q][0] = word_read_data[13:8];
        meta_fenced_next[q][0] = word_read_data[1];
      end
      head_request_stay[q] = count_q[q] != '0 && meta_valid_next[q][0] && !head_done_q[q] && !head_lookup_q[q];
      next_request_stay[q] = count_q[q] >= 7'd2 && meta_valid_next[q][1] && !next_done_q[q] && !next_lookup_q[q];
      head_request_new[q] = enq_here[q] && count_q[q] == '0 && !head_done_q[q] && !head_lookup_q[q];
      next_request_new[q] = enq_here[q] && count_q[q] == 7'd1 && !next_done_q[q] && !next_lookup_q[q];
      head_request_moved[q] = !next_done_q[q] && !next_lookup_q[q]
                              && ((count_q[q] >= 7'd2 && meta_valid_next[q][1]) || (enq_here[q] && count_q[q] == 7'd1));
      next_request_moved[q] = (count_q[q] >= 7'd3 && meta_valid_next[q][2]) || (enq_here[q] && count_q[q] == 7'd2);
      if (enq_here[q] && count_q[q] < 7'd4) begin
        meta_valid_next[q][count_q[q][1:0]] = 1'b1;
        meta_peer_next[q][count_q[q][1:0]] = enq_flit[13:8];
        meta_fenced_next[q][count_q[q][1:0]] = enq_fenced;
      end
      known = meta_valid_next[q];
      for (int k = 0; k < 4; k++) begin
        landing_at[k] = meta_read && meta_choice[q] && meta_offset_q[q] == 2'(k);
      end

      word_load[q] = bypass_here || landing[q];
      word_data[q] = landing[q] ? word_read_data : enq_word;

      // head word still to be read
      word_request_kept[q] = readable_at_least[0] && !word_valid_q[q] && !word_load[q] && !word_issue[q];
      word_request_moved[q] = readable_at_least[1];

      // nearest atom ahead of the head whose peer is still to be read
      meta_request_kept[q] = 1'b0;
      meta_offset_kept[q] = 2'd1;
      meta_request_moved[q] = 1'b0;
      meta_offset_moved[q] = 2'd1;
      for (int k = 3; k >= 1; k--) begin
        if (readable_at_least[k] && !known[k] && !landing_at[k]) begin
          meta_request_kept[q] = 1'b1;
          meta_offset_kept[q] = 2'(k);
        end
        if (readable_at_least[k+1] && (k == 3 || (!known[(k+1)%4] && !landing_at[(k+1)%4]))) begin
          meta_request_moved[q] = 1'b1;
          meta_offset_moved[q] = 2'(k);
        end
      end
    end

    room_next = (&(room_kept | (pick & room_moved)))
                && {5'b0, stage_count_next} <= 8'(STAGING - 1) - {7'b0, room_q} - {7'b0, room_prev_q};

    // Lookups for the next cycle are chosen among the heads that stay, and a head that the enqueue
    // or the release brings is put in last at its place in the rotation.
    lookup_rotate_next = (|head_lookup_q) ? encode(head_lookup_q) + 4'd1 : lookup_rotate_q;
    head_first = first_from(head_request_stay, lookup_rotate_next);
    head_ahead = ahead_of(head_first, lookup_rotate_next);
    if (|(head_request_new & head_ahead)) begin
      head_first = head_request_new;
      head_ahead = ahead_of(head_request_new, lookup_rotate_next);
    end
    if (|(pick & head_request_moved & head_ahead)) begin
      head_lookup_next = pick;
    end else begin
      head_lookup_next = head_first;
    end

    next_first = first_from(next_request_stay, lookup_rotate_next);
    next_second = first_from(next_request_stay & ~next_first, lookup_rotate_next);
    next_first_ahead = ahead_of(next_first, lookup_rotate_next);
    next_second_ahead = ahead_of(next_second, lookup_rotate_next);
    next_entering = next_request_new & ~pick;
    if (|(pick & next_request_moved)) begin
      next_lookup_next = pick;
    end else if (|(pick & next_first)) begin
      next_lookup_next = (|(next_entering & next_second_ahead)) ? next_entering : next_second;
    end else begin
      next_lookup_next = (|(next_entering & next_first_ahead)) ? next_entering : next_first;
    end

    // With no other request, queue 0 stands as candidate.
    word_lost = word_grant_first && (|(word_candidate_q & word_request_q & ~grant_onehot_q));
    meta_lost = (meta_grant_first && (|(meta_candidate_q & meta_request_q & ~grant_onehot_q)))
                || (meta_wait_q && (|(meta_candidate_q & meta_request_q)) && !meta_read);
    if (word_lost) begin
      word_candidate_next = word_candidate_q;
    end else begin
      word_candidate_next = first_from(word_request_q & ~word_issue, word_turn_q);
    end
    if (word_candidate_next == '0) begin
      word_candidate_next = Q'(1);
    end
    word_ready_next = |(word_candidate_next & word_request_next_ok);
    if (meta_lost) begin
      meta_candidate_next = meta_candidate_q;
    end else begin
      meta_candidate_next = first_from(meta_request_q & ~meta_choice, meta_turn_q);
    end
    if (meta_candidate_next == '0) begin
      meta_candidate_next = Q'(1);
    end
    word_turn_next = (!word_grant_first && (|(word_candidate_q & word_request_q)))
                     ? encode(word_candidate_q) + 4'd1 : word_turn_q;
    meta_turn_next = (!meta_grant_first && meta_read) ? encode(meta_candidate_q) + 4'd1 : meta_turn_q;
  end

  // HEAD WAIT
  logic [Q-1:0] overdue;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      overdue[q] = head_wait != '0 && present[q] && waited_q[q] >= head_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < Q; q++) begin
        count_q[q] <= '0;
        head_q[q] <= '0;
        unwritten_q[q] <= '0;
        meta_valid_q[q] <= '0;
        meta_offset_q[q] <= 2'd1;
      end
      head_done_q <= '0;
      head_hit_q <= '0;
      head_clear_q <= '0;
      head_doom_q <= '0;
      next_done_q <= '0;
      next_hit_q <= '0;
      next_clear_q <= '0;
      next_doom_q <= '0;
      word_valid_q <= '0;
      word_request_q <= '0;
      meta_request_q <= '0;
      head_lookup_q <= '0;
      next_lookup_q <= '0;
      stage_read_q <= '0;
      stage_write_q <= '0;
      stage_count_q <= '0;
      stage_wait_q <= '0;
      stage_urgent_q <= 1'b0;
      word_land_q <= 1'b0;
      meta_land_q <= 1'b0;
      grant_q <= 1'b0;
      grant_discard_q <= 1'b0;
      grant_onehot_q <= '0;
      grant_word_q <= 1'b0;
      grant_meta_q <= 1'b0;
      rotate_q <= '0;
      lookup_rotate_q <= '0;
      word_candidate_q <= '0;
      meta_candidate_q <= '0;
      word_wait_q <= 1'b0;
      word_ready_q <= 1'b0;
      meta_wait_q <= 1'b0;
      word_turn_q <= '0;
      meta_turn_q <= '0;
      rel_valid_q <= 1'b0;
      room_q <= 1'b0;
      room_prev_q <= 1'b0;
      held_q <= '0;
      for (int q = 0; q < Q; q++) begin
        waited_q[q] <= '0;
      end
      overdue_q <= 1'b0;
    end else begin
      for (int q = 0; q < Q; q++) begin
        logic head_done;
        logic head_hit;
        logic head_clear;
        logic head_doom;
        logic [EW-1:0] head_entry;
        logic next_done;
        logic next_hit;
        logic next_clear;
        logic next_doom;
        logic [EW-1:0] next_entry;

        // sticky eligibility
        head_done = head_done_q[q];
        head_hit = head_hit_q[q];
        head_entry = head_entry_q[q];
        head_clear = head_clear_q[q] || (head_done_q[q] && (!head_hit_q[q] || head_zero[q]));
        head_doom = head_doom_q[q];
        next_done = next_done_q[q];
        next_hit = next_hit_q[q];
        next_entry = next_entry_q[q];
        next_clear = next_clear_q[q] || (next_done_q[q] && (!next_hit_q[q] || next_zero[q]));
        next_doom = next_doom_q[q];

        // an atomic accepted without a fence ignores the lookup
        if (head_lookup_q[q]) begin
          head_done = 1'b1;
          head_hit = hq_lk_hit[0] && meta_fenced_q[q][0];
          head_entry = hq_lk_entry[6:0];
          head_clear = 1'b0;
          head_doom = hq_lk_doomed[0] && meta_fenced_q[q][0];
        end
        if (next_lookup_q[q]) begin
          next_done = 1'b1;
          next_hit = hq_lk_hit[1] && meta_fenced_q[q][1];
          next_entry = hq_lk_entry[13:7];
          next_clear = 1'b0;
          next_doom = hq_lk_doomed[1] && meta_fenced_q[q][1];
        end

        if (pick[q]) begin
          head_done_q[q] <= next_done;
          head_hit_q[q] <= next_hit;
          head_entry_q[q] <= next_entry;
          head_clear_q[q] <= next_clear;
          head_doom_q[q] <= next_doom;
          next_done_q[q] <= 1'b0;
          next_hit_q[q] <= 1'b0;
          next_clear_q[q] <= 1'b0;
          next_doom_q[q] <= 1'b0;
          word_request_q[q] <= word_request_moved[q];
          meta_request_q[q] <= meta_request_moved[q];
          meta_offset_q[q] <= meta_offset_moved[q];
        end else begin
          head_done_q[q] <= head_done;
          head_hit_q[q] <= head_hit;
          head_entry_q[q] <= head_entry;
          head_clear_q[q] <= head_clear;
          head_doom_q[q] <= head_doom;
          next_done_q[q] <= next_done;
          next_hit_q[q] <= next_hit;
          next_entry_q[q] <= next_entry;
          next_clear_q[q] <= next_clear;
          next_doom_q[q] <= next_doom;
          word_request_q[q] <= word_request_kept[q];
          meta_request_q[q] <= meta_request_kept[q];
          meta_offset_q[q] <= meta_offset_kept[q];
        end

        count_q[q] <= count_q[q] + {6'b0, enq_here[q]} - {6'b0, pick[q]};
        head_q[q] <= head_q[q] + {5'b0, pick[q]};
        unwritten_q[q] <= unwritten_q[q] + {2'b0, enq_here[q] && count_q[q] != '0}
                          - {2'b0, stage_write && stage_queue_q[stage_read_q] == 4'(q)};

        if (pick[q]) begin
          meta_valid_q[q] <= {1'b0, meta_valid_next[q][3:1]};
        end else begin
          meta_valid_q[q] <= meta_valid_next[q];
        end

        if (pick[q]) begin
          word_valid_q[q] <= 1'b0;
        end else if (word_load[q]) begin
          word_valid_q[q] <= 1'b1;
        end
      end

      head_lookup_q <= head_lookup_next;
      next_lookup_q <= next_lookup_next;
      lookup_rotate_q <= lookup_rotate_next;

      if (stage_write) begin
        stage_read_q <= stage_after(stage_read_q);
      end
      if (enq_stage) begin
        stage_write_q <= stage_after(stage_write_q);
      end
      stage_count_q <= stage_count_next;

      // While the oldest write waits, no bank changes, so every queue reads its head words from
      // successive banks and word reads hold one bank for at most 16 cycles in a row. One run alone
      // never keeps a write out for three cycles.
      if (stage_count_q != '0 && !stage_write) begin
        stage_wait_q <= (stage_wait_q == 2'd3) ? 2'd3 : stage_wait_q + 2'd1;
      end else begin
        stage_wait_q <= '0;
      end
      stage_urgent_q <= stage_count_q != '0 && !stage_write && stage_wait_q >= 2'd2;

      // A head read in the cycle of its own grant goes straight to the release register.
      word_land_q <= word_read && !(|(pick & word_issue));
      meta_land_q <= meta_read;

      grant_q <= |pickable;
      grant_discard_q <= |(pick & head_discard);
      grant_onehot_q <= pick;
      grant_word_q <= |(pick & word_request_moved);
      grant_meta_q <= |(pick & meta_request_moved);
      if (|pickable) begin
        rotate_q <= pick_queue + 4'd1;
      end
      word_candidate_q <= word_candidate_next;
      meta_candidate_q <= meta_candidate_next;
      word_wait_q <= word_lost;
      word_ready_q <= word_ready_next;
      meta_wait_q <= meta_lost;
      word_turn_q <= word_turn_next;
      meta_turn_q <= meta_turn_next;
      rel_valid_q <= grant_q && !grant_discard_q;
      room_q <= room_next;
      room_prev_q <= room_q;
      held_q <= held_q + {10'b0, enq_valid} - {10'b0, |pickable};

      // Only the wait for writes counts, not the wait for a credit of an eligible head. A head that
      // took over at the last edge has waited one cycle already.
      for (int q = 0; q < Q; q++) begin
        if (!present[q] || head_ready[q]) begin
          waited_q[q] <= '0;
        end else if (grant_onehot_q[q]) begin
          waited_q[q] <= 16'd1;
        end else if (waited_q[q] != '1) begin
          waited_q[q] <= waited_q[q] + 16'd1;
        end
      end
      overdue_q <= |overdue;
    end
  end

  always_ff @(posedge clk) begin
    word_land_queue_q <= word_queue;
    word_land_bank_q <= word_bank;
    meta_land_queue_q <= meta_queue;
    meta_land_bank_q <= meta_bank;
    meta_land_index_q <= meta_slot[1:0];
    grant_bypass_q <= |(pick & word_issue);
    rel_queue_q <= encode(grant_onehot_q);
    for (int q = 0; q < Q; q++) begin
      if (pick[q]) begin
        meta_peer_q[q] <= '{meta_peer_next[q][1], meta_peer_next[q][2], meta_peer_next[q][3], meta_peer_next[q][3]};
        meta_fenced_q[q] <= {meta_fenced_next[q][3], meta_fenced_next[q][3:1]};
      end else begin
        meta_peer_q[q] <= meta_peer_next[q];
        meta_fenced_q[q] <= meta_fenced_next[q];
      end
    end
    if (enq_stage) begin
      stage_queue_q[stage_write_q] <= enq_queue;
      stage_slot_q[stage_write_q] <= enq_slot;
    end
  end

  // WIDE REGISTERS
  for (genvar q = 0; q < Q; q++) begin : g_head
    logic gclk;

    afq_clock_gate u_cg (
      .clk(clk),
      .en(word_load[q]),
      .test_en(test_en),
      .gclk(gclk)
    );

    logic [127:0] word_q;

    always_ff @(posedge gclk) begin
      word_q <= word_data[q];
    end

    assign head_word_q[q] = word_q;
  end

  for (genvar s = 0; s < STAGING; s++) begin : g_stage
    logic gclk;

    afq_clock_gate u_cg (
      .clk(clk),
      .en(enq_stage && stage_write_q == 3'(s)),
      .test_en(test_en),
      .gclk(gclk)
    );

    logic [127:0] data_q;

    always_ff @(posedge gclk) begin
      data_q <= enq_word;
    end

    assign stage_data_q[s] = data_q;
  end

  logic [127:0] rel_next;
  logic rel_gclk;

  always_comb begin
    rel_next = '0;
    for (int q = 0; q < Q; q++) begin
      if (grant_onehot_q[q]) begin
        rel_next = rel_next | head_word_q[q];
      end
    end
    if (grant_bypass_q) begin
      rel_next = word_read_data;
    end
    rel_next[1] = 1'b0;
  end

  afq_clock_gate u_cg_rel (
    .clk(clk),
    .en(grant_q),
    .test_en(test_en),
    .gclk(rel_gclk)
  );

  always_ff @(posedge rel_gclk) begin
    rel_flit <= rel_next;
  end

  assign rel_valid = rel_valid_q;
  assign enq_room = room_q;
  assign held_atomics = held_q;
  assign head_overdue = overdue_q;
  assign discarded = grant_discard_q;
  assign queue_grant = grant_onehot_q;
  assign sweep_held = count_q[sweep_queue];

  for (genvar i = 0; i < 4; i++) begin : g_lane_held
    assign lk_held[7*i +: 7] = count_q[lk_queue[4*i +: 4]];
  end

  // CHECKS
  // A simulation may start from any state, so the checks wait for the first reset.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  released_from_its_queue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    rel_valid_q |-> rel_flit[7:4] == rel_queue_q);

  discard_never_released: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (head_discard & head_ready) == '0);

  staging_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(enq_stage && stage_count_q == 3'(STAGING) && !stage_write));

  queue_never_overflows: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(enq_valid && count_q[enq_queue] == 7'd64));

  // three cycles behind any read, then at most 16 behind word reads
  logic [4:0] stage_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n || stage_count_q == '0 || stage_write) begin
      stage_blocked <= '0;
    end else if (stage_blocked != '1) begin
      stage_blocked <= stage_blocked + 5'd1;
    end
  end

  staged_write_waits_at_most_19: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    stage_blocked <= 5'd19);

  staged_slot_never_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(word_read && {4'b0, unwritten_q[word_queue]} >= count_q[word_queue]));

endmodule
