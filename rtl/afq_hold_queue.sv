// Hold queue: sixteen in-order queues of atomics released once their writes are acknowledged.
module afq_hold_queue #(
  parameter int FENCE_ENTRIES = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic enq_valid,
  input  logic [127:0] enq_flit,
  output logic enq_room,
  output logic [1:0] hq_lk_valid,
  output logic [19:0] hq_lk_peer,
  input  logic [1:0] hq_lk_hit,
  input  logic [13:0] hq_lk_entry,
  input  logic [FENCE_ENTRIES-1:0] entry_zero,
  input  logic [3:0] rel_link_ok,
  output logic rel_pick_valid,
  output logic [1:0] rel_pick_link,
  output logic rel_valid,
  output logic [127:0] rel_flit,
  output logic [10:0] held_atomics
);

  localparam int Q = 16;
  localparam int EW = 7;
  localparam int STAGING = 4;  // enqueue writes waiting for their bank

  // QUEUE STATE
  logic [6:0] count_q [Q];
  logic [5:0] head_q [Q];
  logic [2:0] unwritten_q [Q];      // youngest atoms still in the write staging
  logic [3:0] meta_valid_q [Q];     // peer[9:4] known, indexed by slot[1:0]
  logic [5:0] meta_peer_q [Q][4];

  // Lookup state of the head and of the atom behind it
  logic [Q-1:0] head_done_q;
  logic [Q-1:0] head_hit_q;
  logic [Q-1:0] head_clear_q;       // sticky: entry seen at zero, or no entry
  logic [EW-1:0] head_entry_q [Q];
  logic [Q-1:0] next_done_q;
  logic [Q-1:0] next_hit_q;
  logic [Q-1:0] next_clear_q;
  logic [EW-1:0] next_entry_q [Q];

  logic [Q-1:0] word_valid_q;
  logic [127:0] head_word_q [Q];

  // WRITE STAGING
  logic [3:0] stage_queue_q [STAGING];
  logic [5:0] stage_slot_q [STAGING];
  logic [127:0] stage_data_q [STAGING];
  logic [1:0] stage_read_q;
  logic [1:0] stage_write_q;
  logic [2:0] stage_count_q;

  // READS IN FLIGHT
  logic word_land_q;
  logic [3:0] word_land_queue_q;
  logic [1:0] word_land_bank_q;
  logic meta_land_q;
  logic [3:0] meta_land_queue_q;
  logic [1:0] meta_land_bank_q;
  logic [1:0] meta_land_index_q;

  // GRANT AND RELEASE
  logic grant_q;
  logic [3:0] grant_queue_q;
  logic grant_bypass_q;
  logic [1:0] grant_bank_q;
  logic [3:0] rotate_q;
  logic [3:0] lookup_rotate_q;
  logic rel_valid_q;
  logic [3:0] rel_queue_q;
  logic room_q;
  logic room_prev_q;
  logic [10:0] held_q;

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
  logic [3:0] word_candidate_q;
  logic [3:0] meta_candidate_q;
  logic [Q-1:0] present;
  logic [Q-1:0] landing;
  logic [Q-1:0] word_request;
  logic [Q-1:0] word_issue;
  logic word_read;
  logic [3:0] word_queue;
  logic [1:0] word_bank;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      present[q] = count_q[q] != '0;
      landing[q] = word_land_q && word_land_queue_q == 4'(q);
      word_request[q] = present[q] && !word_valid_q[q] && !landing[q]
                        && ({4'b0, unwritten_q[q]} < count_q[q]);
    end
    word_issue = '0;
    if (grant_q && word_request[grant_queue_q]) begin
      word_issue[grant_queue_q] = 1'b1;
    end else if (word_request[word_candidate_q]) begin
      word_issue[word_candidate_q] = 1'b1;
    end
    word_read = |word_issue;
    word_queue = encode(word_issue);
    word_bank = head_q[word_queue][1:0];
  end

  // HEAD ELIGIBILITY AND RELEASE ARBITRATION
  logic [Q-1:0] head_ready;
  logic [Q-1:0] pickable;
  logic [Q-1:0] pick;
  logic [3:0] pick_queue;
  logic [Q-1:0] head_zero;
  logic [Q-1:0] next_zero;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      head_zero[q] = zero_of(entry_zero, head_entry_q[q]);
      next_zero[q] = zero_of(entry_zero, next_entry_q[q]);
      head_ready[q] = head_done_q[q] && (head_clear_q[q] || !head_hit_q[q] || head_zero[q]);
      pickable[q] = present[q] && head_ready[q] && rel_link_ok[q[1:0]]
                    && (word_valid_q[q] || landing[q] || word_issue[q]);
    end
    pick = first_from(pickable, rotate_q);
    pick_queue = encode(pick);
    rel_pick_valid = |pick;
    rel_pick_link = pick_queue[1:0];
  end

  // META READS
  logic [Q-1:0] meta_request;
  logic [1:0] meta_offset [Q];
  logic [Q-1:0] meta_choice;
  logic meta_read;
  logic [3:0] meta_queue;
  logic [5:0] meta_slot;
  logic [1:0] meta_bank;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      meta_request[q] = 1'b0;
      meta_offset[q] = 2'd1;
      for (int k = 3; k >= 1; k--) begin
        logic [1:0] index;
        index = head_q[q][1:0] + 2'(k);
        if (7'(k) + {4'b0, unwritten_q[q]} < count_q[q] && !meta_valid_q[q][index]
            && !(meta_land_q && meta_land_queue_q == 4'(q) && meta_land_index_q == index)) begin
          meta_request[q] = 1'b1;
          meta_offset[q] = 2'(k);
        end
      end
    end
    meta_choice = '0;
    if (grant_q && meta_request[grant_queue_q]) begin
      meta_choice[grant_queue_q] = 1'b1;
    end else if (meta_request[meta_candidate_q]) begin
      meta_choice[meta_candidate_q] = 1'b1;
    end
    meta_queue = encode(meta_choice);
    meta_slot = head_q[meta_queue] + {4'b0, meta_offset[meta_queue]};
    meta_bank = meta_slot[1:0];
    // Staged writes must drain, so an optional read gives way to them once two are waiting.
    meta_read = (|meta_choice) && !(word_read && meta_bank == word_bank)
                && !(stage_count_q >= 3'd2 && meta_bank == stage_slot_q[stage_read_q][1:0]);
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
        bank_addr[b] = {word_queue, head_q[word_queue][5:2]};
      end else if (meta_read && meta_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = {meta_queue, meta_slot[5:2]};
      end else if (stage_write && stage_bank == 2'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
      end
    end
  end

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
  // Port 0 serves heads and port 1 the atom behind a head, so a run needs one lookup a cycle.
  logic [Q-1:0] head_request;
  logic [Q-1:0] next_request;
  logic [Q-1:0] head_lookup;
  logic [Q-1:0] next_lookup;
  logic [3:0] head_lookup_queue;
  logic [3:0] next_lookup_queue;

  always_comb begin
    for (int q = 0; q < Q; q++) begin
      head_request[q] = present[q] && meta_valid_q[q][head_q[q][1:0]] && !head_done_q[q];
      next_request[q] = count_q[q] >= 7'd2 && meta_valid_q[q][head_q[q][1:0] + 2'd1] && !next_done_q[q];
    end
    head_lookup = first_from(head_request, lookup_rotate_q);
    if (grant_q && next_request[grant_queue_q]) begin
      next_lookup = Q'(1) << grant_queue_q;
    end else begin
      next_lookup = first_from(next_request, lookup_rotate_q);
    end
    head_lookup_queue = encode(head_lookup);
    next_lookup_queue = encode(next_lookup);
    hq_lk_valid = {|next_lookup, |head_lookup};
    hq_lk_peer[9:0] = {meta_peer_q[head_lookup_queue][head_q[head_lookup_queue][1:0]], head_lookup_queue};
    hq_lk_peer[19:10] = {meta_peer_q[next_lookup_queue][head_q[next_lookup_queue][1:0] + 2'd1], next_lookup_queue};
  end

  // ENQUEUE
  logic [3:0] enq_queue;
  logic [5:0] enq_slot;
  logic enq_bypass;
  logic enq_stage;

  always_comb begin
    enq_queue = enq_flit[7:4];
    enq_slot = head_q[enq_queue] + count_q[enq_queue][5:0];
    enq_bypass = enq_valid && count_q[enq_queue] == '0;
    enq_stage = enq_valid && !enq_bypass;
  end

  // NEXT STATE
  logic [6:0] count_next [Q];
  logic [2:0] stage_count_next;
  logic [7:0] room_limit;
  logic room_next;
  logic [Q-1:0] word_load;
  logic [127:0] word_data [Q];

  always_comb begin
    room_limit = 8'd63 - {7'b0, room_q} - {7'b0, room_prev_q};
    room_next = 1'b1;
    for (int q = 0; q < Q; q++) begin
      count_next[q] = count_q[q] + {6'b0, enq_valid && enq_queue == 4'(q)} - {6'b0, pick[q]};
      if ({1'b0, count_next[q]} > room_limit) begin
        room_next = 1'b0;
      end
    end
    stage_count_next = stage_count_q + {2'b0, enq_stage} - {2'b0, stage_write};
    if ({5'b0, stage_count_next} > 8'(STAGING - 1) - {7'b0, room_q} - {7'b0, room_prev_q}) begin
      room_next = 1'b0;
    end

    for (int q = 0; q < Q; q++) begin
      word_load[q] = (enq_bypass && enq_queue == 4'(q)) || landing[q];
      word_data[q] = landing[q] ? bank_rdata[word_land_bank_q] : enq_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < Q; q++) begin
        count_q[q] <= '0;
        head_q[q] <= '0;
        unwritten_q[q] <= '0;
        meta_valid_q[q] <= '0;
      end
      head_done_q <= '0;
      head_hit_q <= '0;
      head_clear_q <= '0;
      next_done_q <= '0;
      next_hit_q <= '0;
      next_clear_q <= '0;
      word_valid_q <= '0;
      stage_read_q <= '0;
      stage_write_q <= '0;
      stage_count_q <= '0;
      word_land_q <= 1'b0;
      meta_land_q <= 1'b0;
      grant_q <= 1'b0;
      rotate_q <= '0;
      lookup_rotate_q <= '0;
      word_candidate_q <= '0;
      meta_candidate_q <= '0;
      rel_valid_q <= 1'b0;
      room_q <= 1'b0;
      room_prev_q <= 1'b0;
      held_q <= '0;
    end else begin
      for (int q = 0; q < Q; q++) begin
        logic head_done;
        logic head_hit;
        logic head_clear;
        logic [EW-1:0] head_entry;
        logic next_done;
        logic next_hit;
        logic next_clear;
        logic [EW-1:0] next_entry;

        // sticky eligibility
        head_done = head_done_q[q];
        head_hit = head_hit_q[q];
        head_entry = head_entry_q[q];
        head_clear = head_clear_q[q] || (head_done_q[q] && (!head_hit_q[q] || head_zero[q]));
        next_done = next_done_q[q];
        next_hit = next_hit_q[q];
        next_entry = next_entry_q[q];
        next_clear = next_clear_q[q] || (next_done_q[q] && (!next_hit_q[q] || next_zero[q]));

        if (head_lookup[q]) begin
          head_done = 1'b1;
          head_hit = hq_lk_hit[0];
          head_entry = hq_lk_entry[6:0];
          head_clear = 1'b0;
        end
        if (next_lookup[q]) begin
          next_done = 1'b1;
          next_hit = hq_lk_hit[1];
          next_entry = hq_lk_entry[13:7];
          next_clear = 1'b0;
        end

        if (pick[q]) begin
          head_done_q[q] <= next_done;
          head_hit_q[q] <= next_hit;
          head_entry_q[q] <= next_entry;
          head_clear_q[q] <= next_clear;
          next_done_q[q] <= 1'b0;
          next_hit_q[q] <= 1'b0;
          next_clear_q[q] <= 1'b0;
        end else begin
          head_done_q[q] <= head_done;
          head_hit_q[q] <= head_hit;
          head_entry_q[q] <= head_entry;
          head_clear_q[q] <= head_clear;
          next_done_q[q] <= next_done;
          next_hit_q[q] <= next_hit;
          next_entry_q[q] <= next_entry;
          next_clear_q[q] <= next_clear;
        end

        count_q[q] <= count_next[q];
        head_q[q] <= head_q[q] + {5'b0, pick[q]};
        unwritten_q[q] <= unwritten_q[q] + {2'b0, enq_stage && enq_queue == 4'(q)}
                          - {2'b0, stage_write && stage_queue_q[stage_read_q] == 4'(q)};

        // peers known ahead of the head
        if (enq_valid && enq_queue == 4'(q) && count_q[q] < 7'd4) begin
          meta_valid_q[q][enq_slot[1:0]] <= 1'b1;
          meta_peer_q[q][enq_slot[1:0]] <= enq_flit[13:8];
        end
        if (meta_land_q && meta_land_queue_q == 4'(q)) begin
          meta_valid_q[q][meta_land_index_q] <= 1'b1;
          meta_peer_q[q][meta_land_index_q] <= bank_rdata[meta_land_bank_q][13:8];
        end
        if (landing[q]) begin
          meta_valid_q[q][head_q[q][1:0]] <= 1'b1;
          meta_peer_q[q][head_q[q][1:0]] <= bank_rdata[word_land_bank_q][13:8];
        end
        if (pick[q]) begin
          meta_valid_q[q][head_q[q][1:0]] <= 1'b0;
        end

        if (pick[q]) begin
          word_valid_q[q] <= 1'b0;
        end else if (word_load[q]) begin
          word_valid_q[q] <= 1'b1;
        end
      end

      stage_read_q <= stage_read_q + {1'b0, stage_write};
      stage_write_q <= stage_write_q + {1'b0, enq_stage};
      stage_count_q <= stage_count_next;

      // A head read in the cycle of its own grant goes straight to the release register.
      word_land_q <= word_read && !pick[word_queue];
      meta_land_q <= meta_read;

      grant_q <= |pick;
      if (|pick) begin
        rotate_q <= pick_queue + 4'd1;
      end
      if (|head_lookup) begin
        lookup_rotate_q <= head_lookup_queue + 4'd1;
      end
      word_candidate_q <= encode(first_from(word_request & ~word_issue, rotate_q));
      meta_candidate_q <= encode(first_from(meta_request & ~meta_choice, rotate_q));
      rel_valid_q <= grant_q;
      room_q <= room_next;
      room_prev_q <= room_q;
      held_q <= held_q + {10'b0, enq_valid} - {10'b0, |pick};
    end
  end

  always_ff @(posedge clk) begin
    word_land_queue_q <= word_queue;
    word_land_bank_q <= word_bank;
    meta_land_queue_q <= meta_queue;
    meta_land_bank_q <= meta_bank;
    meta_land_index_q <= meta_slot[1:0];
    grant_queue_q <= pick_queue;
    grant_bypass_q <= word_issue[pick_queue];
    grant_bank_q <= head_q[pick_queue][1:0];
    rel_queue_q <= grant_queue_q;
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
      .en(enq_stage && stage_write_q == 2'(s)),
      .test_en(test_en),
      .gclk(gclk)
    );

    logic [127:0] data_q;

    always_ff @(posedge gclk) begin
      data_q <= enq_flit;
    end

    assign stage_data_q[s] = data_q;
  end

  logic rel_gclk;

  afq_clock_gate u_cg_rel (
    .clk(clk),
    .en(grant_q),
    .test_en(test_en),
    .gclk(rel_gclk)
  );

  always_ff @(posedge rel_gclk) begin
    rel_flit <= grant_bypass_q ? bank_rdata[grant_bank_q] : head_word_q[grant_queue_q];
  end

  assign rel_valid = rel_valid_q;
  assign enq_room = room_q;
  assign held_atomics = held_q;

  // CHECKS
  released_from_its_queue: assert property (@(posedge clk) disable iff (!rst_n)
    rel_valid_q |-> rel_flit[7:4] == rel_queue_q);

  staging_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(enq_stage && stage_count_q == 3'(STAGING) && !stage_write));

  queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(enq_valid && count_q[enq_queue] == 7'd64));

  staged_slot_never_read: assert property (@(posedge clk) disable iff (!rst_n)
    !(word_read && {4'b0, unwritten_q[word_queue]} >= count_q[word_queue]));

endmodule
