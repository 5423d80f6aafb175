// Fabric lanes to links: lane registers, link allocation with credit accounting, link slices and the received path.
module afq_distributor
  import afq_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_early_n,     // core reset from its synchroniser, three cycles ahead of rst_n
  input  logic          test_en,
  input  logic          epoch,

  // FABRIC LANES
  input  logic [3:0]    fab_req_valid,
  input  logic [511:0]  fab_req_flit,
  output logic [15:0]   fab_req_ready,   // lane i, VC v at bit 4i+v
  output logic [3:0]    fab_rx_valid,
  output logic [511:0]  fab_rx_flit,
  input  logic [15:0]   fab_rx_credit,

  // PARTITIONS
  output logic [3:0]    tx_in_valid,
  output logic [511:0]  tx_in_flit,
  input  logic [63:0]   tx_credit,
  input  logic [3:0]    tx_replay_busy,
  input  logic [3:0]    rx_out_valid,
  input  logic [511:0]  rx_out_flit,
  output logic [15:0]   rx_credit_return,

  // FENCE TRACKER
  output logic [3:0]    lk_valid,
  output logic [39:0]   lk_peer,
  input  logic [27:0]   lk_entry,
  input  logic [3:0]    lk_fenced,
  input  logic          wr_room,
  input  logic          wr_hold,         // head wait, expiry or a core reset

  // HOLD QUEUE
  output logic          enq_valid,
  output logic [127:0]  enq_flit,
  output logic          enq_fenced,
  input  logic          enq_room,
  input  logic          enq_hold,        // atomics held after a core reset
  output logic [3:0]    rel_link_ok,
  input  logic          rel_pick_valid,
  input  logic [1:0]    rel_pick_link,
  input  logic          rel_valid,
  input  logic [127:0]  rel_flit,

  // LOSS COUNT
  output logic [3:0]    unsent_flits     // lane and slice flits not yet in a partition, registered
);

  localparam int NO_RELEASE = 4;

  // LANE REGISTERS
  logic [3:0]             lane_valid;
  logic [3:0][FLIT_W-1:0] lane_flit;
  logic [3:0][3:0]        lane_ready;    // ready shown while the flit was presented
  logic [3:0][1:0]        lane_link;     // link reserved with that ready
  logic [3:0][3:0]        ready_q;
  logic [3:0][3:0]        ready_shown;
  logic [3:0][1:0]        resv_link;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic              lane_clk;
    logic [FLIT_W-1:0] flit_q;

    afq_clock_gate u_gate (
      .clk     (clk),
      .en      (fab_req_valid[i]),
      .test_en (test_en),
      .gclk    (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      flit_q <= fab_req_flit[FLIT_W*i +: FLIT_W];
    end

    assign lane_flit[i] = flit_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_ready <= '0;
    end else begin
      lane_valid <= fab_req_valid;
      lane_ready <= ready_shown;
    end
  end

  always_ff @(posedge clk) begin
    lane_link <= resv_link;
  end

  // ACCEPTANCE
  // A flit presented without the ready of its kind is dropped here.
  logic [3:0][1:0]        lane_kind;
  logic [3:0]             lane_to_link;
  logic [3:0]             lane_write;
  logic [3:0]             lane_atomic;
  logic [3:0][FLIT_W-1:0] lane_tagged;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lane_kind[i] = lane_flit[i][KIND_LSB +: 2];
      lane_write[i] = lane_valid[i] && lane_ready[i][0] && lane_kind[i] == KIND_WRITE;
      lane_atomic[i] = lane_valid[i] && lane_ready[i][1] && lane_kind[i] == KIND_ATOMIC;
      lane_to_link[i] = lane_valid[i] && lane_ready[i][lane_kind[i]] && lane_kind[i] != KIND_ATOMIC;
      lane_tagged[i] = lane_flit[i];
      if (lane_kind[i] == KIND_WRITE) begin
        lane_tagged[i][TAG_LSB +: TAG_W] = {epoch, lk_entry[7*i +: 7]};
      end
    end
  end

  // TRACKER LOOKUP
  always_comb begin
    lk_valid = lane_write;
    for (int i = 0; i < 4; i++) begin
      lk_peer[PEER_W*i +: PEER_W] = lane_flit[i][PEER_LSB +: PEER_W];
    end
  end

  // HOLD QUEUE ENQUEUE
  // At most one lane is shown ready[1] per cycle, so the OR is a one-hot select.
  always_comb begin
    enq_valid = |lane_atomic;
    enq_fenced = |(lane_atomic & lk_fenced);
    enq_flit = '0;
    for (int i = 0; i < 4; i++) begin
      enq_flit = enq_flit | (lane_atomic[i] ? lane_flit[i] : '0);
    end
  end

  // RELEASE PIPELINE
  // The link of a pick is registered at the grant edge and again when the queue shows the word.
  logic [1:0] pick_link_q;
  logic [1:0] release_link_q;

  always_ff @(posedge clk) begin
    pick_link_q <= rel_pick_link;
    release_link_q <= pick_link_q;
  end

  // LINK SLICES
  logic [3:0][3:0] slice_spend_next;     // per link, VC one-hot of the flit entering the slice
  logic [3:0][3:0] slice_spend;
  logic [3:0][3:0] input_spend;          // flit in the partition's input register
  logic [3:0][3:0] pending_spend;        // grants registered at the last edge, kind not yet known

  for (genvar j = 0; j < 4; j++) begin : g_slice
    logic [4:0]        source;
    logic              slice_clk;
    logic [FLIT_W-1:0] slice_next;
    logic [FLIT_W-1:0] slice_flit;
    logic              slice_valid;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        source[i] = lane_to_link[i] && lane_link[i] == 2'(j);
      end
      source[4] = rel_valid && release_link_q == 2'(j);

      slice_next = source[4] ? rel_flit : '0;
      slice_spend_next[j] = {2'b00, source[4], 1'b0};
      for (int i = 0; i < 4; i++) begin
        slice_next = slice_next | (source[i] ? lane_tagged[i] : '0);
        slice_spend_next[j][lane_kind[i]] = slice_spend_next[j][lane_kind[i]] | source[i];
      end
    end

    afq_clock_gate u_gate (
      .clk     (clk),
      .en      (|source),
      .test_en (test_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_flit <= slice_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_valid <= 1'b0;
      end else begin
        slice_valid <= |source;
      end
    end

    assign tx_in_valid[j] = slice_valid;
    assign tx_in_flit[FLIT_W*j +: FLIT_W] = slice_flit;
  end

  // WRITE AND ATOMIC HOLDS
  // The holds are registered here, so the ready path sees one more flip-flop and no logic of their sources.
  logic hold_q;
  logic enq_hold_q;
  logic write_room;
  logic atomic_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b1;
      enq_hold_q <= 1'b1;
    end else begin
      hold_q <= wr_hold;
      enq_hold_q <= enq_hold;
    end
  end

  assign write_room = wr_room && !hold_q;
  assign atomic_room = enq_room && !enq_hold_q;

  // CREDITS IN FLIGHT
  // A grant registered at edge e reaches the partition's input register at e+3, and the
  // partition counts it in tx_credit from e+4 on. Each link therefore has four grants that
  // tx_credit does not yet show: the pending one (its kind unknown, so every VC it made ready
  // is counted), the lane register, the slice and the partition's input register. The VC1
  // count also holds the release picked in this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_spend <= '0;
      input_spend <= '0;
    end else begin
      slice_spend <= slice_spend_next;
      input_spend <= slice_spend;
    end
  end

  logic [3:0][3:0] available;
  logic [3:0]      release_ok;
  logic [3:0]      usable;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int v = 0; v < 4; v++) begin
        logic [3:0] credit;
        logic [3:0] in_flight;
        credit = tx_credit[16*j + 4*v +: 4];
        in_flight = 4'(pending_spend[j][v]) + 4'(slice_spend_next[j][v]) + 4'(slice_spend[j][v])
                  + 4'(input_spend[j][v]);
        available[j][v] = credit > in_flight;
        if (v == 1) begin
          if (rel_pick_valid && rel_pick_link == 2'(j)) begin
            release_ok[j] = !tx_replay_busy[j] && credit > in_flight + 4'd1;
          end else begin
            release_ok[j] = !tx_replay_busy[j] && available[j][v];
          end
        end
      end
      usable[j] = !tx_replay_busy[j] && ((available[j][0] && write_room) || available[j][2] || available[j][3]);
    end
  end

  // LANE TO LINK ALLOCATION
  // Lanes are ranked from the rotating start, and as many lanes win as there are free links.
  // A winner keeps its own link when that is free. The other winners take the free links of
  // the losing lanes in index order.
  function automatic logic [11:0] allocate(input logic [3:0] free, input logic [1:0] start);
    logic [3:0]      winner;
    logic [3:0]      borrower;
    logic [3:0]      spare;
    logic [2:0]      free_count;
    logic [1:0]      spare_low;
    logic [1:0]      spare_high;
    logic [3:0][1:0] link;
    logic            lower_borrower;

    free_count = 3'(free[0]) + 3'(free[1]) + 3'(free[2]) + 3'(free[3]);
    for (int i = 0; i < 4; i++) begin
      winner[i] = {1'b0, 2'(i) - start} < free_count;
    end
    borrower = winner & ~free;
    spare = free & ~winner;

    spare_low = 2'd0;
    spare_high = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (spare[i]) begin
        spare_low = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (spare[i]) begin
        spare_high = 2'(i);
      end
    end

    for (int i = 0; i < 4; i++) begin
      lower_borrower = 1'b0;
      for (int k = 0; k < i; k++) begin
        lower_borrower = lower_borrower | borrower[k];
      end
      if (!borrower[i]) begin
        link[i] = 2'(i);
      end else if (lower_borrower) begin
        link[i] = spare_high;
      end else begin
        link[i] = spare_low;
      end
    end
    return {link, winner};
  endfunction

  // One allocation for each link the release may take, and one for no release. The late pick
  // of the hold queue then only selects among them.
  logic [1:0]      rotate;
  logic [4:0][3:0] cand_grant;
  logic [4:0][3:0][1:0] cand_link;
  logic [4:0][3:0][3:0] cand_ready;

  always_comb begin
    for (int c = 0; c <= NO_RELEASE; c++) begin
      logic [3:0] free;
      free = usable;
      if (c < NO_RELEASE) begin
        free[c] = 1'b0;
      end
      {cand_link[c], cand_grant[c]} = allocate(free, rotate);
      for (int i = 0; i < 4; i++) begin
        cand_ready[c][i][0] = cand_grant[c][i] && available[cand_link[c][i]][0] && write_room;
        cand_ready[c][i][1] = rotate == 2'(i) && atomic_room;
        cand_ready[c][i][2] = cand_grant[c][i] && available[cand_link[c][i]][2];
        cand_ready[c][i][3] = cand_grant[c][i] && available[cand_link[c][i]][3];
      end
    end
  end

  logic [2:0]      choice;
  logic [3:0][3:0] ready_next;
  logic [3:0][1:0] link_next;
  logic [3:0][3:0] pending_next;

  always_comb begin
    choice = rel_pick_valid ? {1'b0, rel_pick_link} : 3'(NO_RELEASE);
    ready_next = cand_ready[choice];
    link_next = cand_link[choice];
    pending_next = '0;
    for (int j = 0; j < 4; j++) begin
      pending_next[j][1] = rel_pick_valid && rel_pick_link == 2'(j);
      for (int i = 0; i < 4; i++) begin
        if (link_next[i] == 2'(j)) begin
          pending_next[j][0] = pending_next[j][0] | ready_next[i][0];
          pending_next[j][2] = pending_next[j][2] | ready_next[i][2];
          pending_next[j][3] = pending_next[j][3] | ready_next[i][3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      pending_spend <= '0;
      rel_link_ok <= '0;
      rotate <= 2'd0;
    end else begin
      ready_q <= ready_next;
      pending_spend <= pending_next;
      rel_link_ok <= release_ok;
      rotate <= rotate + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    resv_link <= link_next;
  end

  // Ready falls with the synchroniser's output, three cycles ahead of rst_n, so the last request is
  // taken at the first edge that samples the core reset and the loss counts see it in flight.
  assign ready_shown = ready_q & {16{rst_early_n}};
  assign fab_req_ready = ready_shown;

  // FLITS ON THEIR WAY TO A PARTITION
  // Writes, data and acknowledgments in the lane registers and the link slices. The partitions count
  // a flit from their input register on, and atomics are counted with the hold queue, so a released
  // atomic in a slice is left out. The count is registered like the partitions' own.
  logic [3:0] lane_count;
  logic [3:0] slice_count;

  always_comb begin
    lane_count = '0;
    slice_count = '0;
    for (int i = 0; i < 4; i++) begin
      lane_count = lane_count + 4'(lane_to_link[i]);
      slice_count = slice_count + 4'(slice_spend[i][0] || slice_spend[i][2] || slice_spend[i][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent_flits <= '0;
    end else begin
      unsent_flits <= lane_count + slice_count;
    end
  end

  // RECEIVED PATH
  logic [3:0][3:0] credit_q;

  for (genvar i = 0; i < 4; i++) begin : g_rx
    logic              rx_clk;
    logic [FLIT_W-1:0] rx_flit_q;

    afq_clock_gate u_gate (
      .clk     (clk),
      .en      (rx_out_valid[i]),
      .test_en (test_en),
      .gclk    (rx_clk)
    );

    always_ff @(posedge rx_clk) begin
      rx_flit_q <= rx_out_flit[FLIT_W*i +: FLIT_W];
    end

    assign fab_rx_flit[FLIT_W*i +: FLIT_W] = rx_flit_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rx_valid <= '0;
      credit_q <= '0;
    end else begin
      fab_rx_valid <= rx_out_valid;
      credit_q <= fab_rx_credit;
    end
  end

  assign rx_credit_return = credit_q;

endmodule
