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
  output logic wr_room,
  input  logic [7:0] ack_valid,
  input  logic [63:0] ack_tag,
  input  logic [1:0] hq_lk_valid,
  input  logic [19:0] hq_lk_peer,
  output logic [1:0] hq_lk_hit,
  output logic [13:0] hq_lk_entry,
  output logic [FENCE_ENTRIES-1:0] entry_zero,
  output logic [6:0] used_entries,
  output logic [3:0] dropped_acks
);

  localparam int N = FENCE_ENTRIES;
  localparam int EW = 7;

  // Writes not yet in a count when wr_room is judged: the decode register, the issue register, this
  // cycle's lookups, two cycles of lookups already allowed by the distributor and one more, 4 each.
  localparam logic [11:0] NEAR_LEVEL = 12'd4072;

  // ENTRY STATE
  logic [N-1:0] valid_q;
  logic [9:0] peer_q [N];
  logic [11:0] count_q [N];
  logic signed [4:0] delta_q [N];  // decoded increments less acks
  logic [N-1:0] issued_q;           // entry named in the issue register

  // ALLOCATION POOL
  logic [EW-1:0] pool_q [4];        // free entries set aside, in order of use
  logic [2:0] pool_count_q;
  logic [N-1:0] reserved_q;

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

  // Inclusive prefix of "at least one" and "at least two" set bits, in log steps.
  function automatic logic [2*N-1:0] prefix_two(input logic [N-1:0] bits);
    logic [N-1:0] one;
    logic [N-1:0] two;
    logic [N-1:0] one_next;
    logic [N-1:0] two_next;
    one = bits;
    two = '0;
    for (int span = 1; span < N; span = span * 2) begin
      one_next = one;
      two_next = two;
      for (int e = span; e < N; e++) begin
        one_next[e] = one[e] | one[e-span];
        two_next[e] = two[e] | two[e-span] | (one[e] & one[e-span]);
      end
      one = one_next;
      two = two_next;
    end
    return {two, one};
  endfunction

  function automatic logic [N-1:0] reverse(input logic [N-1:0] bits);
    logic [N-1:0] flipped;
    for (int e = 0; e < N; e++) begin
      flipped[e] = bits[N-1-e];
    end
    return flipped;
  endfunction

  // LANE LOOKUP
  logic [9:0] lane_peer [4];
  logic [N-1:0] lane_match [4];
  logic [3:0] lane_hit;
  logic [3:0] lane_lead;
  logic [1:0] lane_rank [4];
  logic [1:0] lane_slot [4];
  logic [2:0] new_count;
  logic [N-1:0] lane_alloc [4];
  logic [N-1:0] alloc;
  logic [N-1:0] issued_now;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_peer[i] = lk_peer[10*i +: 10];
      for (int e = 0; e < N; e++) begin
        lane_match[i][e] = valid_q[e] && (peer_q[e] == lane_peer[i]);
      end
      lane_hit[i] = |lane_match[i];
    end

    // first lane of each new peer takes the next pool slot
    for (int i = 0; i < 4; i++) begin
      lane_lead[i] = lk_valid[i] && !lane_hit[i];
      for (int k = 0; k < i; k++) begin
        if (lk_valid[k] && lane_peer[k] == lane_peer[i]) begin
          lane_lead[i] = 1'b0;
        end
      end
    end
    lane_rank[0] = 2'd0;
    for (int i = 1; i < 4; i++) begin
      lane_rank[i] = lane_rank[i-1] + {1'b0, lane_lead[i-1]};
    end
    new_count = {2'b0, lane_lead[0]} + {2'b0, lane_lead[1]} + {2'b0, lane_lead[2]} + {2'b0, lane_lead[3]};

    // later lanes of a new peer share the first lane's slot
    for (int i = 0; i < 4; i++) begin
      lane_slot[i] = lane_rank[i];
      for (int k = i - 1; k >= 0; k--) begin
        if (lk_valid[k] && lane_peer[k] == lane_peer[i]) begin
          lane_slot[i] = lane_rank[k];
        end
      end
    end

    for (int i = 0; i < 4; i++) begin
      lk_entry[EW*i +: EW] = lane_hit[i] ? encode(lane_match[i]) : pool_q[lane_slot[i]];
    end

    alloc = '0;
    issued_now = '0;
    for (int i = 0; i < 4; i++) begin
      lane_alloc[i] = lane_lead[i] ? decode(pool_q[lane_rank[i]]) : '0;
      alloc = alloc | lane_alloc[i];
      if (lk_valid[i]) begin
        issued_now = issued_now | lane_match[i];
      end
    end
    issued_now = issued_now | alloc;
  end

  // HOLD-QUEUE LOOKUP
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [N-1:0] match;
      for (int e = 0; e < N; e++) begin
        match[e] = valid_q[e] && (peer_q[e] == hq_lk_peer[10*k +: 10]);
      end
      hq_lk_hit[k] = hq_lk_valid[k] && (|match);
      hq_lk_entry[EW*k +: EW] = encode(match);
    end
  end

  // POOL REFILL
  // The two lowest and two highest free entries outside the pool are distinct whenever four exist,
  // so the pool refills by up to four each cycle from registered state only.
  logic [N-1:0] spare;
  logic [2*N-1:0] low_prefix;
  logic [2*N-1:0] high_prefix;
  logic [N-1:0] low_first;
  logic [N-1:0] low_second;
  logic [N-1:0] high_first;
  logic [N-1:0] high_second;
  logic [EW-1:0] source [4];
  logic [2:0] source_count;
  logic [2:0] kept;
  logic [EW-1:0] pool_next [4];
  logic [2:0] pool_count_next;
  logic [N-1:0] reserved_next;
  logic [2:0] source_used;
  logic [N-1:0] pool_onehot [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pool_onehot[p] = decode(pool_q[p]);
    end
    spare = ~valid_q & ~reserved_q;
    low_prefix = prefix_two(spare);
    high_prefix = prefix_two(reverse(spare));
    for (int e = 0; e < N; e++) begin
      low_first[e] = spare[e] && (e == 0 || !low_prefix[e-1]);
      low_second[e] = spare[e] && e != 0 && low_prefix[e-1] && !low_prefix[N+e-1];
      high_first[N-1-e] = spare[N-1-e] && (e == 0 || !high_prefix[e-1]);
      high_second[N-1-e] = spare[N-1-e] && e != 0 && high_prefix[e-1] && !high_prefix[N+e-1];
    end
    source[0] = encode(low_first);
    source[1] = encode(low_second);
    source[2] = encode(high_first);
    source[3] = encode(high_second);
    if (|(low_second & high_second) || |(low_second & high_first) || |(low_first & high_first)) begin
      source_count = (|(low_first & high_first)) ? 3'd1
                   : (|(low_second & high_first)) ? 3'd2
                   : 3'd3;
    end else begin
      source_count = (|low_first) ? ((|low_second) ? 3'd4 : 3'd1) : 3'd0;
    end

    kept = pool_count_q - new_count;
    for (int p = 0; p < 4; p++) begin
      if (3'(p) < kept) begin
        pool_next[p] = pool_q[2'(3'(p) + new_count)];
      end else begin
        pool_next[p] = source[2'(3'(p) - kept)];
      end
    end
    pool_count_next = ({1'b0, kept} + {1'b0, source_count} > 4'd4) ? 3'd4 : kept + source_count;

    // reserved mask from one-hots, to keep encoders off this path
    source_used = 3'd4 - kept;
    if (source_count < source_used) begin
      source_used = source_count;
    end
    reserved_next = reserved_q;
    for (int p = 0; p < 4; p++) begin
      if (3'(p) < new_count) begin
        reserved_next = reserved_next & ~pool_onehot[p];
      end
    end
    if (source_used > 3'd0) reserved_next = reserved_next | low_first;
    if (source_used > 3'd1) reserved_next = reserved_next | low_second;
    if (source_used > 3'd2) reserved_next = reserved_next | high_first;
    if (source_used > 3'd3) reserved_next = reserved_next | high_second;
  end

  // ACK DECODE
  logic [7:0] ack_taken;
  logic [3:0] dropped_now;
  logic signed [4:0] delta_next [N];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      ack_taken[s] = ack_valid_q[s] && (ack_tag_q[s][7] == epoch) && (|(valid_q & decode(ack_tag_q[s][6:0])));
    end
    dropped_now = '0;
    for (int s = 0; s < 8; s++) begin
      dropped_now = dropped_now + {3'b0, ack_valid_q[s] && !ack_taken[s]};
    end
    for (int e = 0; e < N; e++) begin
      logic [2:0] up;
      logic [3:0] down;
      up = '0;
      down = '0;
      for (int i = 0; i < 4; i++) begin
        up = up + {2'b0, issue_valid_q[i] && int'(issue_entry_q[i]) == e};
      end
      for (int s = 0; s < 8; s++) begin
        down = down + {3'b0, ack_taken[s] && int'(ack_tag_q[s][6:0]) == e};
      end
      delta_next[e] = $signed({2'b0, up}) - $signed({1'b0, down});
    end
  end

  // COUNT UPDATE
  logic signed [12:0] count_sum [N];
  logic [11:0] count_next [N];
  logic [N-1:0] free_now;
  logic [N-1:0] valid_next;
  logic near_any;

  always_comb begin
    near_any = 1'b0;
    for (int e = 0; e < N; e++) begin
      count_sum[e] = $signed({1'b0, count_q[e]}) + 13'(delta_q[e]);
      // An ack beyond the count is a far-end fault, so the count stops at zero.
      if (!valid_q[e] || count_sum[e] < 0) begin
        count_next[e] = '0;
      end else begin
        count_next[e] = count_sum[e][11:0];
      end
      free_now[e] = valid_q[e] && count_next[e] == '0 && !issued_q[e] && !issued_now[e];
      if (valid_q[e] && count_q[e] >= NEAR_LEVEL) begin
        near_any = 1'b1;
      end
    end
    valid_next = (valid_q & ~free_now) | alloc;
  end

  // OCCUPANCY AND ROOM
  // Freed entries reach the used count two cycles late, which only makes the room test stricter.
  logic [6:0] freed_sum;
  logic [6:0] used_next;
  logic [7:0] free_next;
  logic [7:0] room_needed;

  always_comb begin
    freed_sum = '0;
    for (int e = 0; e < N; e++) begin
      freed_sum = freed_sum + {6'b0, freed_q[e]};
    end
    used_next = used_q + {4'b0, new_count} - freed_count_q;
    free_next = 8'(N) - {1'b0, used_next};
    room_needed = 8'd4 + (room_q ? 8'd4 : 8'd0) + (room_prev_q ? 8'd4 : 8'd0);
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      issued_q <= '0;
      reserved_q <= '0;
      pool_count_q <= '0;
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
        delta_q[e] <= '0;
      end
    end else begin
      valid_q <= valid_next;
      issued_q <= issued_now;
      reserved_q <= reserved_next;
      pool_count_q <= pool_count_next;
      issue_valid_q <= lk_valid;
      ack_valid_q <= ack_valid;
      freed_q <= free_now;
      freed_count_q <= freed_sum;
      used_q <= used_next;
      room_q <= (free_next >= room_needed) && !near_any;
      room_prev_q <= room_q;
      entry_zero <= ~valid_next;
      dropped_acks <= dropped_now;
      for (int e = 0; e < N; e++) begin
        count_q[e] <= count_next[e];
        delta_q[e] <= delta_next[e];
      end
    end
  end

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
      for (int i = 0; i < 4; i++) begin
        if (lane_alloc[i][e]) begin
          peer_q[e] <= lane_peer[i];
        end
      end
    end
  end

  assign wr_room = room_q;
  assign used_entries = used_q;

  // CHECKS
  for (genvar e = 0; e < N; e++) begin : g_check
    count_never_wraps: assert property (@(posedge clk) disable iff (!rst_n)
      !(valid_q[e] && count_sum[e] > 13'sd4095));
  end

  pool_covers_new_peers: assert property (@(posedge clk) disable iff (!rst_n)
    new_count <= pool_count_q);

endmodule
