  // FENCE_TIMEOUT WRITES TIMED FROM THE PORTS
  // The period count is not visible here. A value above 0 written while 0 stands starts a new period
  // from 0 in the cycle after it reaches the tracker, and every later write of FENCE_TIMEOUT takes
  // the same path from its AW handshake. A write whose handshake is h cycles after the anchoring one
  // therefore reaches the tracker at period count h - 1, modulo the period.
  localparam longint PORTS_PERIOD = 256;

  longint ports_handshake;             // last AW handshake at FENCE_TIMEOUT
  bit ports_aw_seen;
  longint ports_anchor;                // handshake of the write that started the periods
  longint ports_call_offset;           // handshake less the cycle of its call
  longint ports_boundary;              // a boundary, as ready[0] shows it
  longint ports_lead;                  // boundary at the ports less the anchor, modulo the period

  // ready[0] must stay high on some lane from ports_open_from to ports_open_until
  longint ports_open_from = -1;
  longint ports_open_until;
  string ports_open_reason;

  always @(negedge core_clk) begin
    if (axil_awvalid === 1'b1 && axil_awready === 1'b1) begin
      if (!ports_aw_seen && axil_awaddr == afq_ref_model::ADDR_FENCE_TIMEOUT) ports_handshake = cycle;
      ports_aw_seen = 1'b1;
    end else begin
      ports_aw_seen = 1'b0;
    end

    // reported at once, because a write that meets an expiring entry stops the RTL at its assertion
    if (ports_open_from >= 0 && cycle >= ports_open_from && cycle < ports_open_until && writes_blocked()) begin
      fault($sformatf("%s: ready[0] low on every lane at cycle %0d, %0d cycles before the hold due at %0d; %s",
                      current_test, cycle, ports_open_until - cycle, ports_open_until, ports_open_reason));
      ports_open_from = -1;
    end
  end

  // HELPERS
  function automatic int ports_count(longint handshake);
    return int'((handshake - ports_anchor - 1) % PORTS_PERIOD);
  endfunction

  // FENCE_TIMEOUT goes to 0 and then to PORTS_PERIOD, and one lost write shows where the boundaries
  // fall at the ports
  task automatic ports_start_periods(string where);
    longint call;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, 0);
    wait_cycles(16);
    call = cycle;
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, PORTS_PERIOD);
    ports_anchor = ports_handshake;
    ports_call_offset = ports_anchor - call;
    if (ports_anchor < call) fail($sformatf("%s: no AW handshake seen for FENCE_TIMEOUT", where));
    review_find_boundary(40, PORTS_PERIOD, ports_boundary);
    ports_lead = (ports_boundary - ports_anchor) % PORTS_PERIOD;
    $display("%s: periods of %0d start from the handshake at cycle %0d, boundary at the ports at %0d, %0d cycles later modulo the period",
             where, PORTS_PERIOD, ports_anchor, ports_boundary, ports_lead);
  endtask

  // Handshakes fall on cfg_clk edges, so the call is made at the parity of the anchoring one and
  // the handshake lands exactly where it was planned.
  task automatic ports_write_at(string where, longint handshake, logic [31:0] value);
    longint call;
    call = handshake - ports_call_offset;
    if (call <= cycle) fail($sformatf("%s: handshake at %0d planned too late, cycle %0d", where, handshake, cycle));
    if ((handshake - ports_anchor) % 2 != 0) fail($sformatf("%s: handshake at %0d is off the cfg_clk edges", where, handshake));
    review_wait_until(call);
    reg_write(afq_ref_model::ADDR_FENCE_TIMEOUT, value);
    if (ports_handshake != handshake)
      fail($sformatf("%s: FENCE_TIMEOUT handshake at cycle %0d, planned at %0d", where, ports_handshake, handshake));
  endtask

  task automatic ports_expect_expired(string where, int expected);
    logic [31:0] value;
    review_read(afq_ref_model::ADDR_EXPIRED_ENTRIES, value);
    if (value[15:0] != 16'(expected))
      fault($sformatf("%s: EXPIRED_ENTRIES reads %0d at cycle %0d, %0d expected", where, value[15:0], cycle, expected));
  endtask

  // ready[0] must fall exactly REVIEW_HOLD_LEAD cycles before the boundary
  task automatic ports_wait_hold(string where, longint expiry, int slack);
    while (ready0_first_low < 0) begin
      wait_cycles(1);
      if (cycle > expiry + slack) fail($sformatf("%s: no hold before the expiry due at %0d", where, expiry));
    end
    if (ready0_first_low != expiry - REVIEW_HOLD_LEAD)
      fault($sformatf("%s: ready[0] fell at cycle %0d, %0d expected for the expiry at %0d", where, ready0_first_low,
                      expiry - REVIEW_HOLD_LEAD, expiry));
    ready0_mark = -1;
  endtask

  // the quarantine lasts two periods, and the write-off takes up to 16 cycles more
  task automatic ports_wait_quarantine(string where, longint expiry, int period, int entry, output longint opened);
    review_wait_writes_open(2 * period + 64, opened);
    if (opened < 0)
      fail($sformatf("%s: writes still held %0d cycles after entry %0d expired at cycle %0d", where, cycle - expiry,
                     entry, expiry));
    if (opened < expiry + 2 * period || opened > expiry + 2 * period + 32)
      fault($sformatf("%s: writes open again at cycle %0d, %0d cycles after the expiry at %0d, two periods of %0d expected",
                      where, opened, opened - expiry, expiry, period));
  endtask

  // FENCE_TIMEOUT LOWERED WITH AN ENTRY AT RISK
  // Peer 3's entry is at risk, lane 0 writes peer 3 in every cycle with the acknowledgments held,
  // and a smaller FENCE_TIMEOUT reaches the tracker four counts before it would end the period. It
  // must wait, so the entry expires at the boundary of the running period with the full lead, and
  // the smaller value is taken once the quarantine is over.
  task automatic test_timeout_lowered_ports();
    string where;
    longint first;
    longint expiry;
    longint handshake;
    longint opened;
    longint next_expiry;
    int entry;
    int landing;
    int lowered;
    int unsigned lost_write;
    int unsigned stream[$];
    flit_t flit;
    where = "timeout_lowered_ports";
    bring_up();
    watchdog_cycles = 15000;
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_watch_tags = 1'b1;
    afq_tb_scoreboard::soft_order = 1'b1;
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b1;
    ports_start_periods(where);

    // a lost write takes peer 3's entry just after a boundary
    first = ports_boundary;
    while (first < cycle + 16) first += PORTS_PERIOD;
    review_send_write(0, 3, 1'b1, lost_write, first + 2);
    entry = review_write_entry[lost_write];
    expiry = first + 2 * PORTS_PERIOD;

    // the stream, then the smaller value some 60 cycles after the entry came at risk
    handshake = first + PORTS_PERIOD + 60;
    if ((handshake - ports_anchor) % 2 != 0) handshake++;
    landing = ports_count(handshake);
    lowered = landing + 4;
    for (int n = 0; n < 64; n++) begin
      flit = lane_flit(WRITE, 3);
      stream.push_back(id_of(flit));
      send_directed(0, flit, handshake - 16);
    end
    ports_open_until = expiry - REVIEW_HOLD_LEAD;
    ports_open_reason = $sformatf("FENCE_TIMEOUT %0d reached the tracker at count %0d with entry %0d at risk", lowered,
                                  landing, entry);
    ports_open_from = handshake - 8;
    mark_ready0();
    ports_write_at(where, handshake, lowered);
    $display("%s: entry %0d of peer 3 taken after the boundary at %0d, FENCE_TIMEOUT %0d reaches the tracker at count %0d, expiry due at %0d",
             where, entry, first, lowered, landing, expiry);

    // the expiry at the running period's boundary
    review_wait_until(expiry - 40);
    ports_expect_expired(where, 1);
    ports_wait_hold(where, expiry, 16);
    ports_open_from = -1;
    review_wait_until(expiry + 24);
    ports_expect_expired(where, 2);
    afq_ref_model::entry_expired();
    for (int i = 0; i < 4; i++) far_hold_acks[i] = 1'b0;
    ports_wait_quarantine(where, expiry, PORTS_PERIOD, entry, opened);
    afq_tb_scoreboard::writes_written_off(3, opened);
    $display("%s: entry %0d expired at cycle %0d, writes open again at %0d", where, entry, expiry, opened);

    // The smaller value is taken once the write-off ends the quarantine, and the period then running
    // keeps its count, so peer 5's lost write expires at the second boundary of the new length.
    review_send_write(1, 5, 1'b1, lost_write);
    next_expiry = expiry + 2 * PORTS_PERIOD + 2 * lowered;
    mark_ready0();
    ports_wait_hold(where, next_expiry, 2 * PORTS_PERIOD);
    afq_ref_model::entry_expired();
    ports_wait_quarantine(where, next_expiry, lowered, review_write_entry[lost_write], opened);
    afq_tb_scoreboard::writes_written_off(5, opened);
    ports_expect_expired(where, 3);
    $display("%s: peer 5's entry expired at cycle %0d on periods of %0d, writes open again at %0d", where, next_expiry,
             lowered, opened);
    afq_tb_scoreboard::soft_order = 1'b0;
    review_watch_tags = 1'b0;
    if (fail_count == 0) drain(where);
  endtask

  // FENCE_TIMEOUT OF 0 IN THE LAST CYCLE OF A PERIOD
  // Peer 3's entry is at risk, and a 0 reaches the tracker at count 255 of 256, when the boundary
  // at which the entry expires is already set. The entry expires there, its quarantine must still
  // last two periods, and the 0 is taken after it. A later value above 0 starts a new period.
  task automatic test_timeout_off_boundary_ports();
    string where;
    longint first;
    longint expiry;
    longint handshake;
    longint opened;
    longint next_expiry;
    int entry;
    int unsigned lost_write;
    logic [31:0] value;
    where = "timeout_off_boundary_ports";
    bring_up();
    watchdog_cycles = 15000;
    reg_write(afq_ref_model::ADDR_HEAD_WAIT, 0);
    review_watch_tags = 1'b1;
    ports_start_periods(where);

    // a lost write takes peer 3's entry just after a boundary
    first = ports_boundary;
    while (first < cycle + 16) first += PORTS_PERIOD;
    review_send_write(0, 3, 1'b1, lost_write, first + 2);
    entry = review_write_entry[lost_write];
    expiry = first + 2 * PORTS_PERIOD;

    // the 0 at the last count of the period that ends at the expiry
    handshake = ports_anchor + PORTS_PERIOD;
    while (handshake < expiry - PORTS_PERIOD / 2) handshake += PORTS_PERIOD;
    mark_ready0();
    ports_write_at(where, handshake, 0);
    $display("%s: entry %0d of peer 3 at risk, FENCE_TIMEOUT 0 reaches the tracker at count %0d of %0d, expiry due at %0d",
             where, entry, ports_count(handshake), PORTS_PERIOD, expiry);
    ports_wait_hold(where, expiry, 16);
    review_wait_until(expiry + 24);
    ports_expect_expired(where, 2);
    review_read(afq_ref_model::ADDR_STATUS, value);
    if (value[28] !== 1'b1) fault($sformatf("%s: STATUS %h after the expiry shows no entry in quarantine", where, value));
    afq_ref_model::entry_expired();

    // the quarantine ends on the first length
    ports_wait_quarantine(where, expiry, PORTS_PERIOD, entry, opened);
    afq_tb_scoreboard::writes_written_off(3, opened);
    review_read(afq_ref_model::ADDR_STATUS, value);
    if (value[28] !== 1'b0) fault($sformatf("%s: STATUS %h shows an entry in quarantine after writes opened", where, value));
    $display("%s: entry %0d expired at cycle %0d, writes open again at %0d", where, entry, expiry, opened);

    // with the 0 taken, peer 5's lost write holds its entry through three periods
    review_send_write(1, 5, 1'b1, lost_write);
    mark_ready0();
    wait_cycles(3 * PORTS_PERIOD);
    if (ready0_first_low >= 0)
      fault($sformatf("%s: ready[0] low at cycle %0d with FENCE_TIMEOUT at 0", where, ready0_first_low));
    ports_expect_expired(where, 2);

    // PORTS_PERIOD again starts a new period, which anchors the boundaries afresh
    handshake = cycle + 8;
    if ((handshake - ports_anchor) % 2 != 0) handshake++;
    ports_write_at(where, handshake, PORTS_PERIOD);
    next_expiry = handshake + ports_lead + 2 * PORTS_PERIOD;
    ports_wait_hold(where, next_expiry, 2 * PORTS_PERIOD);
    afq_ref_model::entry_expired();
    ports_wait_quarantine(where, next_expiry, PORTS_PERIOD, review_write_entry[lost_write], opened);
    afq_tb_scoreboard::writes_written_off(5, opened);
    ports_expect_expired(where, 3);
    $display("%s: peer 5's entry expired at cycle %0d after FENCE_TIMEOUT %0d was written again", where, next_expiry,
             PORTS_PERIOD);
    review_watch_tags = 1'b0;
    if (fail_count == 0) drain(where);
  endtask

  initial begin
    int order;
    wait (selected);
    if (planned("timeout_lowered_ports")) begin
      order = plan_index("timeout_lowered_ports");
      wait (turn == order);
      test_timeout_lowered_ports();
      next_test();
    end
  end

  initial begin
    int order;
    wait (selected);
    if (planned("timeout_off_boundary_ports")) begin
      order = plan_index("timeout_off_boundary_ports");
      wait (turn == order);
      test_timeout_off_boundary_ports();
      next_test();
    end
  end
