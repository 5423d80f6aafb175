`timescale 1ns / 1ps

module afq_tb_fabric (
  input  logic               clk,
  input  logic               core_rst_n,
  output logic [3:0]         req_valid,
  output afq_tb_pkg::flit_t  req_flit[4],
  input  logic [3:0]         req_ready[4],
  input  logic [3:0]         rx_valid,
  input  afq_tb_pkg::flit_t  rx_flit[4],
  output logic [3:0]         rx_credit[4]
);

  import afq_tb_pkg::*;

  int unsigned random_state;
  bit seeded;
  int occupancy[4][4];
  longint credit_due[4][4][$];         // cycles at which held flits are drained
  logic [7:0] write_tags[$];           // tags of received writes still to acknowledge
  int next_distinct_peer;
  longint first_ready_cycle;           // first cycle with a ready high since the last core reset

  function automatic int unsigned pick_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    int unsigned value;
    value = pick_word();
    if (high <= low) return low;
    return low + int'(value % 32'(high - low + 1));
  endfunction

  function automatic int random_peer();
    return fab_peer_low + pick(0, fab_peer_count - 1);
  endfunction

  function automatic flit_t random_flit(int kind);
    int peer;
    logic [7:0] tag0;
    logic [7:0] tag1;
    logic two;
    peer = random_peer();
    if (kind == WRITE && fab_distinct_peers) begin
      peer = fab_peer_low + next_distinct_peer % fab_peer_count;
      next_distinct_peer++;
    end
    if (kind == ATOMIC && fab_atomic_queue >= 0) peer = (peer & ~15) | fab_atomic_queue;
    if (kind == ACK) begin
      tag0 = (write_tags.size() > 0) ? write_tags.pop_front() : 8'(pick_word());
      two = (write_tags.size() > 0) || pick(0, 1) == 1;
      tag1 = (write_tags.size() > 0) ? write_tags.pop_front() : 8'(pick_word());
      return make_ack_flit(1'b1, tag0, two, tag1, new_lane_id(), peer);
    end
    return make_flit(kind, peer % 1024, 8'(pick_word()), new_lane_id(),
                     {pick_word(), pick_word(), 10'(pick_word())});
  endfunction

  initial begin
    req_valid = '0;
    for (int i = 0; i < 4; i++) begin
      req_flit[i] = '0;
      rx_credit[i] = '0;
    end
  end

  always begin
    logic [3:0] ready;
    logic [3:0] next_valid;
    flit_t next_flit[4];
    logic atomic_taken;
    int kind;
    int total;
    int draw;

    @(negedge clk);

    if (!seeded) begin
      random_state = seed * 32'h2C1B_3C6D + 32'h297A_2D39;
      if (random_state == 0) random_state = 1;
      seeded = 1'b1;
      first_ready_cycle = -1;
    end

    // RECEIVED FLITS AND CREDIT RETURNS
    for (int link = 0; link < 4; link++) begin
      if (rx_valid[link] === 1'b1 && core_rst_n) begin
        kind = kind_of(rx_flit[link]);
        afq_tb_scoreboard::fab_rx_delivered(link, rx_flit[link]);
        fab_rx_count[link]++;
        fab_delivered[link][kind]++;
        occupancy[link][kind]++;
        if (occupancy[link][kind] > far_dut_size[link][kind])
          fail($sformatf("fab_rx%0d VC%0d holds %0d flits against a buffer of %0d", link, kind,
                         occupancy[link][kind], far_dut_size[link][kind]));
        credit_due[link][kind].push_back(cycle + longint'(pick(fab_credit_min, fab_credit_max)));
        if (kind == WRITE && fab_ack_writes && write_tags.size() < 256) write_tags.push_back(rx_flit[link][21:14]);
      end else if (rx_valid[link] !== 1'b0 && core_rst_n) begin
        fail($sformatf("fab_rx%0d_valid is %b", link, rx_valid[link]));
      end
    end

    for (int link = 0; link < 4; link++) begin
      for (int vc = 0; vc < 4; vc++) begin
        rx_credit[link][vc] = 1'b0;
        if (!core_rst_n) begin
          // buffers are drained while the core is in reset
          credit_due[link][vc].delete();
          fab_delivered[link][vc] -= longint'(occupancy[link][vc]);
          occupancy[link][vc] = 0;
        end else if (credit_due[link][vc].size() > 0 && credit_due[link][vc][0] <= cycle &&
                     !fab_hold_credit[link][vc]) begin
          void'(credit_due[link][vc].pop_front());
          rx_credit[link][vc] = 1'b1;
          occupancy[link][vc]--;
          fab_returned[link][vc]++;
        end
        fab_occupancy[link][vc] = occupancy[link][vc];
        if (occupancy[link][vc] > fab_peak_occupancy[link][vc]) fab_peak_occupancy[link][vc] = occupancy[link][vc];
      end
    end

    // REQUEST LANES
    if (!core_rst_n) begin
      first_ready_cycle = -1;
    end
    atomic_taken = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      ready = req_ready[lane];
      next_valid[lane] = 1'b0;
      next_flit[lane] = '0;
      if ($isunknown(ready)) ready = '0;
      if (ready != 0 && first_ready_cycle < 0) first_ready_cycle = cycle;

      if (directed_lane[lane].size() > 0 && directed_lane[lane][0].not_before <= cycle + 1 &&
          ready[kind_of(directed_lane[lane][0].flit)]) begin
        next_flit[lane] = directed_lane[lane].pop_front().flit;
        next_valid[lane] = 1'b1;
      end else if (!atomic_taken && directed_atomic.size() > 0 && directed_atomic[0].not_before <= cycle + 1 &&
                   ready[ATOMIC]) begin
        next_flit[lane] = directed_atomic.pop_front().flit;
        next_valid[lane] = 1'b1;
      end else if (fab_send_pct[lane] > 0 && pick(0, 99) < fab_send_pct[lane]) begin
        total = 0;
        for (int v = 0; v < 4; v++) if (ready[v]) total += fab_kind_weight[lane][v];
        if (total > 0) begin
          draw = pick(0, total - 1);
          kind = 0;
          for (int v = 0; v < 4; v++) begin
            if (ready[v] && fab_kind_weight[lane][v] > 0) begin
              if (draw < fab_kind_weight[lane][v]) begin
                kind = v;
                break;
              end
              draw -= fab_kind_weight[lane][v];
            end
          end
          if (!(kind == ATOMIC && atomic_taken)) begin
            next_flit[lane] = random_flit(kind);
            next_valid[lane] = 1'b1;
          end
        end
      end

      // a flit without its ready must be ignored by the block
      if (!next_valid[lane] && fab_rogue && ready != 4'hF && core_rst_n && pick(0, 15) == 0) begin
        kind = pick(0, 3);
        if (!ready[kind]) begin
          next_flit[lane] = random_flit(kind);
          next_valid[lane] = 1'b1;
          afq_tb_scoreboard::rogue(next_flit[lane]);
        end
      end

      if (next_valid[lane] && ready[kind_of(next_flit[lane])]) begin
        fab_accepted[lane][kind_of(next_flit[lane])]++;
        if (kind_of(next_flit[lane]) == ATOMIC) atomic_taken = 1'b1;
        afq_tb_scoreboard::lane_accept(lane, next_flit[lane], cycle + 1);
      end
    end

    for (int v = 0; v < 4; v++) begin
      if (!req_ready[0][v] && !req_ready[1][v] && !req_ready[2][v] && !req_ready[3][v]) fab_ready_low_all[v]++;
    end
    req_valid = next_valid;
    for (int lane = 0; lane < 4; lane++) req_flit[lane] = next_flit[lane];
  end

endmodule
