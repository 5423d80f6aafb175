// Fence tracker: per-peer counts of writes not yet acknowledged.
module afq_fence_tracker #(
  parameter int FENCE_ENTRIES = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic epoch,
  input  logic [3:0] lk_valid,
  input  logic [39:0] lk_peer,
  output logic [27:0] lk_entry,
  output logic [3:0] lk_fenced,
  output logic wr_room,
  input  logic [7:0] ack_valid,
  input  logic [63:0] ack_tag,
  input  logic [1:0] hq_lk_valid,
  input  logic [19:0] hq_lk_peer,
  output logic [1:0] hq_lk_hit,
  output logic [13:0] hq_lk_entry,
  output logic [1:0] hq_lk_doomed,
  output logic [FENCE_ENTRIES-1:0] entry_zero,
  output logic [6:0] used_entries,
  output logic [3:0] dropped_acks,
  input  logic [15:0] fence_timeout,
  input  logic [27:0] lk_held,
  input  logic [15:0] queue_grant,
  output logic [3:0] sweep_queue,
  input  logic [6:0] sweep_held,
  output logic [FENCE_ENTRIES-1:0] entry_expired,
  output logic expired_any,
  output logic expiry_hold,
  output logic [5:0] expired_count
);

  localparam int N = FENCE_ENTRIES;
  localparam int EW = 7;

  // Writes not yet in a count when wr_room is judged: the decode register, the issue register, this
  // cycle's lookups, two cycles of lookups already allowed by the distributor and one more, 4 each.
  localparam logic [11:0] NEAR_LEVEL = 12'd4072;

  // Writes are held from this many cycles before a period boundary at which an entry may expire. The
  // hold stops the lanes' lookups four cycles after the window opens, so none meets an expired entry.
  localparam logic [16:0] EXPIRY_LEAD = 17'd8;

  // ENTRY STATE
  logic [N-1:0] valid_q;
  logic [9:0] peer_q [N];
  logic [11:0] count_q [N];
  logic [3:0] delta_q [N];          // decoded increments less acks, plus 8
  logic [N-1:0] issued_q;           // entry named in the issue register
  logic [N-1:0] counting_q;         // valid and not expired
  logic [N-1:0] expired_q;
  logic [N-1:0] written_off_q;      // expired, its count holding the window of its queue
  logic [6:0] ahead_q [N];          // atomics of its queue held when it was taken, less grants
  logic [1:0] age_q [N];            // period boundaries passed without an ack
  logic [N-1:0] release_q;          // written-off entry may be freed
  logic [3:0] sweep_q;              // queue whose expired entries may be written off
  logic [N-1:0] writeoff_now;

  // ALLOCATION POOL
  // Slot i belongs to lane i, so a lane's new entry is known before the lookup ends.
  logic [EW-1:0] pool_q [4];
  logic [3:0] pool_valid_q;

  // ISSUE AND ACK REGISTERS
  logic [3:0] issue_valid_q;
  logic [EW-1:0] issue_entry_q [4];
  logic [7:0] ack_valid_q;
  logic [7:0] ack_tag_q [8];

  // OCCUPANCY
  logic [N-1:0] freed_q;
  logic [6:0] freed_count_q;
  logic [6:0] used_q;
  logic room_q;
  logic room_prev_q;

  // HELPERS
  function automatic logic [EW-1:0] encode(input logic [N-1:0] onehot);
    logic [EW-1:0] index;
    index = '0;
    for (int e = 0; e < N; e++) begin
      if (onehot[e]) begin
        index = index | EW'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [N-1:0] decode(input logic [EW-1:0] index);
    logic [N-1:0] onehot;
    for (int e = 0; e < N; e++) begin
      onehot[e] = int'(index) == e;
    end
    return onehot;
  endfunction

  // Lowest two set bits, merged pairwise in a tree.
  typedef struct packed {
    logic has_one;
    logic has_two;
    logic [EW-1:0] first;
    logic [EW-1:0] second;
  } lowest_t;

  localparam int SPAN = 1 << $clog2(N);

  function automatic lowest_t lowest_two(input logic [N-1:0] bits);
    lowest_t node [SPAN];
    lowest_t low;
    lowest_t high;
    for (int e = 0; e < SPAN; e++) begin
      node[e] = '{has_one: e < N && bits[e % N], has_two: 1'b0, first: EW'(e), second: '0};
    end
    for (int width = SPAN / 2; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        low = node[2*i];
        high = node[2*i+1];
        node[i].has_one = low.has_one || high.has_one;
        node[i].has_two = low.has_two || high.has_two || (low.has_one && high.has_one);
        node[i].first = low.has_one ? low.first : high.first;
        node[i].second = low.has_two ? low.second : (low.has_one ? high.first : high.second);
      end
    end
    return node[0];
  endfunction

  function automatic logic [N-1:0] reverse(input logic [N-1:0] bits);
    logic [N-1:0] flipped;
    for (int e = 0; e < N; e++) begin
      flipped[e] = bits[N-1-e];
    end
    return flipped;
  endfunction

  // LANE LOOKUP
  // The first valid lane of each peer gives up its pool slot whether or not the peer hits, so the
  // pool never waits for the lookup. The room test keeps four free entries for every cycle of
  // lookups it allows, so all slots are filled when lookups come, and an entry given up on a hit
  // can be taken again in the next cycle. Entries written off, or being written off, are left out,
  // so a write to their peer takes a new entry. An atomic on a lane is fenced when its peer has an
  // entry or a lower lane writes its peer in the same cycle.
  logic [9:0] lane_peer [4];
  logic [N-1:0] lane_match [4];
  logic [3:0] lane_hit;
  logic [3:0] lane_follows;
  logic [3:0] lane_lead;
  logic [3:0] lane_new;
  logic [1:0] lane_slot [4];
  logic [2:0] new_count;
  logic [N-1:0] pool_onehot [4];
  logic [N-1:0] alloc;
  logic [N-1:0] hit_now;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_peer[i] = lk_peer[10*i +: 10];
      for (int e = 0; e < N; e++) begin
        lane_match[i][e] = valid_q[e] && !written_off_q[e] && !writeoff_now[e] && (peer_q[e] == lane_peer[i]);
      end
      lane_hit[i] = |lane_match[i];
    end

    for (int i = 0; i < 4; i++) begin
      lane_follows[i] = 1'b0;
      lane_slot[i] = 2'(i);
      for (int k = i - 1; k >= 0; k--) begin
        if (lk_valid[k] && lane_peer[k] == lane_peer[i]) begin
          lane_follows[i] = 1'b1;
          lane_slot[i] = 2'(k);
        end
      end
      lane_lead[i] = lk_valid[i] && !lane_follows[i];
      lane_new[i] = lane_lead[i] && !lane_hit[i];
      lk_fenced[i] = lane_hit[i] || lane_follows[i];
    end
    new_count = {2'b0, lane_new[0]} + {2'b0, lane_new[1]} + {2'b0, lane_new[2]} + {2'b0, lane_new[3]};

    for (int i = 0; i < 4; i++) begin
      lk_entry[EW*i +: EW] = lane_hit[i] ? encode(lane_match[i]) : pool_q[lane_slot[i]];
    end

    alloc = '0;
    hit_now = '0;
    for (int i = 0; i < 4; i++) begin
      pool_onehot[i] = pool_valid_q[i] ? decode(pool_q[i]) : '0;
      if (lane_new[i]) begin
        alloc = alloc | pool_onehot[i];
      end
      if (lk_valid[i]) begin
        hit_now = hit_now | lane_match[i];
      end
    end
  end

  // QUEUE WINDOWS
  // An entry knows how many atomics its queue held when it was taken (ahead) and, once written off,
  // how many the queue held then (window). Only the atomics between the two were accepted while it
  // counted their peer's writes, so only they may hit it or be doomed by it. An expired entry is
  // written off once its quarantine is over and the sweep, one queue per cycle, reaches its queue.
  // Both numbers lag the queue's grant by a cycle, so this cycle's value is the count less the grant.
  logic [6:0] ahead_next [N];
  logic [6:0] window_next [N];
  logic [N-1:0] after_one;          // the queue's head came after the entry was taken
  logic [N-1:0] after_two;          // and the atomic behind it
  logic [N-1:0] window_one;         // the window still holds the queue's head
  logic [N-1:0] window_two;         // and the atomic behind it

  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic granted;
      writeoff_now[e] = expired_q[e] && !written_off_q[e] && age_q[e][1] && peer_q[e][3:0] == sweep_q;
      granted = queue_grant[peer_q[e][3:0]];
      ahead_next[e] = ahead_q[e] - {6'b0, granted && ahead_q[e] != '0};
      window_next[e] = count_q[e][6:0] - {6'b0, granted && count_q[e][6:0] != '0};
      after_one[e] = ahead_next[e] == '0;
      after_two[e] = ahead_next[e] <= 7'd1;
      window_one[e] = written_off_q[e] && window_next[e] != '0;
      window_two[e] = written_off_q[e] && window_next[e] > 7'd1;
    end
  end

  // HOLD-QUEUE LOOKUP
  // A written-off entry is not a hit. It dooms a fenced atomic that its window still holds.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [N-1:0] same;
      logic [N-1:0] match;
      for (int e = 0; e < N; e++) begin
        same[e] = valid_q[e] && (peer_q[e] == hq_lk_peer[10*k +: 10]) && ((k == 0) ? after_one[e] : after_two[e]);
      end
      match = same & ~written_off_q;
      hq_lk_hit[k] = hq_lk_valid[k] && (|match);
      hq_lk_entry[EW*k +: EW] = encode(match);
      hq_lk_doomed[k] = hq_lk_valid[k] && (|(same & ((k == 0) ? window_one : window_two)));
    end
  end

  // POOL REFILL
  // The two lowest and two highest free entries outside the pool are distinct whenever four exist,
  // so every slot emptied in a cycle is refilled at its end from registered state only.
  logic [N-1:0] pooled;
  logic [N-1:0] spare;
  lowest_t low_spare;
  lowest_t high_spare;
  logic [EW-1:0] source [4];
  logic [2:0] source_count;
  logic [3:0] refill;
  logic [2:0] refill_rank [4];
  logic [EW-1:0] pool_next [4];
  logic [3:0] pool_valid_next;
  logic unused_high_flags;

  always_comb begin
    pooled = pool_onehot[0] | pool_onehot[1] | pool_onehot[2] | pool_onehot[3];
    spare = ~valid_q & ~pooled;
    low_spare = lowest_two(spare);
    high_spare = lowest_two(reverse(spare));
    source[0] = low_spare.first;
    source[1] = low_spare.second;
    source[2] = EW'(N - 1) - high_spare.first;
    source[3] = EW'(N - 1) - high_spare.second;
    unused_high_flags = high_spare.has_one ^ high_spare.has_two;
    if (!low_spare.has_one) begin
      source_count = 3'd0;
    end else if (!low_spare.has_two) begin
      source_count = 3'd1;
    end else if (source[1] == source[2]) begin
      source_count = 3'd2;
    end else if (source[1] == source[3]) begin
      source_count = 3'd3;
    end else begin
      source_count = 3'd4;
    end

    // emptied slots take the sources in slot order
    refill = lane_lead | ~pool_valid_q;
    for (int p = 0; p < 4; p++) begin
      refill_rank[p] = '0;
      for (int k = 0; k < p; k++) begin
        refill_rank[p] = refill_rank[p] + {2'b0, refill[k]};
      end
      if (refill[p]) begin
        pool_next[p] = source[refill_rank[p][1:0]];
        pool_valid_next[p] = refill_rank[p] < source_count;
      end else begin
        pool_next[p] = pool_q[p];
        pool_valid_next[p] = 1'b1;
      end
    end
  end

  // ACK DECODE
  // Increments and acks form one count, biased by 8. An ack to a free entry is dropped but still
  // reaches this count. Such an entry has no increment in flight, so the clamp at zero absorbs it.
  logic [7:0] ack_ok;
  logic [7:0] ack_taken;
  logic [3:0] dropped_now;
  logic [N-1:0] ack_onehot [8];
  logic [3:0] delta_next [N];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ack_ok[s] = ack_valid_q[s] && (ack_tag_q[s][7] == epoch);
      ack_onehot[s] = decode(ack_tag_q[s][6:0]);
      ack_taken[s] = ack_ok[s] && (|(counting_q & ack_onehot[s]));
    end
    dropped_now = '0;
    for (int s = 0; s < 8; s++) begin
      dropped_now = dropped_now + {3'b0, ack_valid_q[s] && !ack_taken[s]};
    end
    for (int e = 0; e < N; e++) begin
      delta_next[e] = '0;
      for (int i = 0; i < 4; i++) begin
        delta_next[e] = delta_next[e] + {3'b0, issue_valid_q[i] && int'(issue_entry_q[i]) == e};
      end
      for (int s = 0; s < 8; s++) begin
        delta_next[e] = delta_next[e] + {3'b0, !(ack_ok[s] && ack_onehot[s][e])};
      end
    end
  end

  // COUNT UPDATE
  // The zero test adds the delta to the four low bits only, so it stays off the count's carry chain.
  // An expired entry counts nothing until it is written off, and then its window.
  logic signed [12:0] count_sum [N];
  logic [11:0] count_next [N];
  logic [N-1:0] sum_empty;
  logic [N-1:0] free_now;
  logic [N-1:0] valid_next;
  logic near_any;

  always_comb begin
    near_any = 1'b0;
    for (int e = 0; e < N; e++) begin
      logic signed [5:0] low_sum;
      count_sum[e] = $signed({1'b0, count_q[e]}) + $signed({9'b0, delta_q[e]}) - 13'sd8;
      // An ack beyond the count is a far-end fault, so the count stops at zero.
      if (writeoff_now[e]) begin
        count_next[e] = {5'b0, sweep_held};
      end else if (written_off_q[e]) begin
        count_next[e] = {5'b0, window_next[e]};
      end else if (!counting_q[e] || count_sum[e] < 0) begin
        count_next[e] = '0;
      end else begin
        count_next[e] = count_sum[e][11:0];
      end
      low_sum = $signed({2'b0, count_q[e][3:0]}) + $signed({2'b0, delta_q[e]}) - 6'sd8;
      sum_empty[e] = count_q[e][11:4] == '0 && low_sum <= 0;
      free_now[e] = valid_q[e] && ((counting_q[e] && sum_empty[e]) || release_q[e]) && !issued_q[e] && !hit_now[e];
      if (valid_q[e] && count_q[e] >= NEAR_LEVEL) begin
        near_any = 1'b1;
      end
    end
    valid_next = (valid_q & ~free_now) | alloc;
  end

  // PERIODS
  // A new FENCE_TIMEOUT is never taken during a quarantine, which keeps the length it began with, nor
  // in a boundary cycle. A smaller value waits until no entry is at risk, so the window before a
  // boundary at which an entry can expire is never cut short. A 0 is not taken in the last cycle of
  // a period, where the boundary is already set and its expiry would start a quarantine that no
  // later boundary ends. A period cut short by a smaller value ends without a boundary.
  logic [15:0] period_len_q;
  logic [15:0] period_q;
  logic boundary_q;
  logic near_q;
  logic period_on;
  logic [15:0] period_last;
  logic period_end;
  logic near_now;
  logic quarantine_any;
  logic [N-1:0] at_risk;            // counting, and no ack since the last boundary
  logic period_take;

  always_comb begin
    quarantine_any = |(expired_q & ~written_off_q);
    period_on = period_len_q != '0;
    period_last = period_len_q - 16'd1;
    period_end = period_on && period_q >= period_last;
    period_take = !quarantine_any && !boundary_q
                  && (!period_on || fence_timeout >= period_len_q || !(|at_risk)
                      || (fence_timeout == '0 && !period_end));
    near_now = period_on && {1'b0, period_q} + EXPIRY_LEAD >= {1'b0, period_last};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_len_q <= '0;
      period_q <= '0;
      boundary_q <= 1'b0;
      near_q <= 1'b0;
    end else begin
      if (period_take) begin
        period_len_q <= fence_timeout;
      end
      period_q <= (period_end || !period_on) ? '0 : period_q + 16'd1;
      boundary_q <= period_on && period_q == period_last;
      near_q <= near_now;
    end
  end

  // EXPIRY
  // Ages move at the registered boundary. An ack decoded in the same cycle keeps its entry alive.
  // A counting entry has a count above zero or writes in its pipeline, or is freed in this cycle, so
  // it needs no test of its count. An expired entry's age counts the two boundaries of its
  // quarantine. A written-off entry is freed once its window is empty.
  logic [N-1:0] acked_now;
  logic [N-1:0] expire_now;
  logic [N-1:0] expired_next;
  logic [N-1:0] written_off_next;
  logic [N-1:0] quarantine_next;
  logic [N-1:0] release_next;
  logic [1:0] age_next [N];
  logic [5:0] expired_sum;

  always_comb begin
    expired_sum = '0;
    for (int e = 0; e < N; e++) begin
      acked_now[e] = 1'b0;
      for (int s = 0; s < 8; s++) begin
        acked_now[e] = acked_now[e] | (ack_ok[s] && ack_onehot[s][e]);
      end
      expire_now[e] = boundary_q && counting_q[e] && age_q[e][0] && !acked_now[e];
      at_risk[e] = counting_q[e] && age_q[e][0];

      age_next[e] = age_q[e];
      if (!valid_q[e]) begin
        age_next[e] = '0;
      end else if (expired_q[e]) begin
        if (boundary_q && !age_q[e][1]) begin
          age_next[e] = age_q[e] + 2'd1;
        end
      end else if (acked_now[e] || expire_now[e]) begin
        age_next[e] = '0;
      end else if (boundary_q) begin
        age_next[e] = 2'd1;
      end

      expired_next[e] = (expired_q[e] && !free_now[e]) || expire_now[e];
      written_off_next[e] = (written_off_q[e] && !free_now[e]) || writeoff_now[e];
      quarantine_next[e] = expired_next[e] && !written_off_next[e];
      release_next[e] = written_off_q[e] && window_next[e] <= ahead_next[e];
      expired_sum = expired_sum + {5'b0, expire_now[e]};
    end
  end

  // OCCUPANCY AND ROOM
  // Freed entries reach the used count two cycles late, which only makes the room test stricter.
  // The margin left after the lookups of earlier cycles is formed from registers, so this cycle's
  // new entries meet it in one comparison.
  logic [6:0] freed_sum;
  logic [6:0] used_next;
  logic signed [9:0] room_margin;
  logic room_next;

  always_comb begin
    freed_sum = '0;
    for (int e = 0; e < N; e++) begin
      freed_sum = freed_sum + {6'b0, freed_q[e]};
    end
    used_next = used_q + {4'b0, new_count} - freed_count_q;
    room_margin = 10'(N) - $signed({3'b0, used_q}) + $signed({3'b0, freed_count_q}) - 10'sd4
                - (room_q ? 10'sd4 : 10'sd0) - (room_prev_q ? 10'sd4 : 10'sd0);
    room_next = room_margin >= $signed({7'b0, new_count}) && !near_any;
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      issued_q <= '0;
      counting_q <= '0;
      expired_q <= '0;
      written_off_q <= '0;
      release_q <= '0;
      sweep_q <= '0;
      expired_any <= 1'b0;
      expiry_hold <= 1'b0;
      expired_count <= '0;
      pool_valid_q <= '0;
      issue_valid_q <= '0;
      ack_valid_q <= '0;
      freed_q <= '0;
      freed_count_q <= '0;
      used_q <= '0;
      room_q <= 1'b0;
      room_prev_q <= 1'b0;
      entry_zero <= '1;
      dropped_acks <= '0;
      for (int e = 0; e < N; e++) begin
        count_q[e] <= '0;
        delta_q[e] <= 4'd8;
        age_q[e] <= '0;
      end
    end else begin
      valid_q <= valid_next;
      issued_q <= hit_now | alloc;
      counting_q <= valid_next & ~expired_next;
      expired_q <= expired_next;
      written_off_q <= written_off_next;
      release_q <= release_next;
      sweep_q <= sweep_q + 4'd1;
      expired_any <= |quarantine_next;
      expiry_hold <= (|quarantine_next) || (near_q && (|at_risk));
      expired_count <= expired_sum;
      pool_valid_q <= pool_valid_next;
      issue_valid_q <= lk_valid;
      ack_valid_q <= ack_valid;
      freed_q <= free_now;
      freed_count_q <= freed_sum;
      used_q <= used_next;
      room_q <= room_next;
      room_prev_q <= room_q;
      entry_zero <= ~valid_next;
      dropped_acks <= dropped_now;
      for (int e = 0; e < N; e++) begin
        count_q[e] <= count_next[e];
        delta_q[e] <= delta_next[e];
        age_q[e] <= age_next[e];
      end
    end
  end

  // Each pool entry takes its lane's peer and the count of the peer's queue in every cycle. The entry
  // is free until the lane allocates it, so the write enable waits for no lookup.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      pool_q[p] <= pool_next[p];
    end
    for (int i = 0; i < 4; i++) begin
      issue_entry_q[i] <= lk_entry[EW*i +: EW];
    end
    for (int s = 0; s < 8; s++) begin
      ack_tag_q[s] <= ack_tag[8*s +: 8];
    end
    for (int e = 0; e < N; e++) begin
      ahead_q[e] <= ahead_next[e];
      for (int i = 0; i < 4; i++) begin
        if (pool_onehot[i][e]) begin
          peer_q[e] <= lane_peer[i];
          ahead_q[e] <= lk_held[7*i +: 7];
        end
      end
    end
  end

  assign wr_room = room_q;
  assign sweep_queue = sweep_q;
  assign entry_expired = expired_q;
  assign used_entries = used_q;

  // CHECKS
  // A simulation may start from any state, so the checks wait for the first reset.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_check
    count_never_wraps: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(valid_q[e] && count_sum[e] > 13'sd4095));
  end

  for (genvar e = 0; e < N; e++) begin : g_check_expiry
    quarantine_counts_nothing: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      expired_q[e] && !written_off_q[e] && $past(expired_q[e]) |-> count_q[e] == '0);

    window_within_queue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      written_off_q[e] |-> count_q[e] <= 12'd64);
  end

  expiry_and_free_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (expire_now & free_now) == '0);

  no_write_meets_expired_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (hit_now & expired_q) == '0 && !((|alloc) && quarantine_any));

  pool_covers_new_peers: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (lane_new & ~pool_valid_q) == '0);

endmodule
