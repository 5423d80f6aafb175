`timescale 1ns / 1ps

// Index and field arguments are full integers of which only the low bits are read.
/* verilator lint_off UNUSEDSIGNAL */

module afq_tb_far_end #(
  parameter int LINK = 0
) (
  input  logic                 clk,
  input  logic                 in_valid,   // the block's transmit side
  input  afq_tb_pkg::flit_t    in_flit,
  input  afq_tb_pkg::header_t  in_hdr,
  input  logic [31:0]          in_crc,
  output logic                 out_valid,  // towards the block's receive side
  output afq_tb_pkg::flit_t    out_flit,
  output afq_tb_pkg::header_t  out_hdr,
  output logic [31:0]          out_crc
);

  import afq_tb_pkg::*;

  localparam int INIT = 0;
  localparam int READY = 1;
  localparam int UP = 2;

  typedef struct {
    longint due;
    int vc;
  } drain_t;

  typedef struct {
    int unsigned id;
    logic [7:0] tag;
    longint due;
  } pending_ack_t;

  int state;
  int unsigned random_state;
  bit seeded;

  // SESSIONS
  logic epoch;                         // flips at each reset of this end
  logic [1:0] resets;                  // resets of this end modulo 4
  logic [1:0] restarts;                // session count, from resets on and up by one at each restart
  session_t seen;                      // the block's session as last taken
  bit block_session_known;
  bit block_up_known;                  // the block sent ACK or NAK in the session it sends now
  longint reset_shown;                 // first cycle that shows the block's core reset, -1 outside it
  bit reset_init_due;                  // the twelfth cycle after the port fell has come
  bit reset_settled;                   // or 8 cycles have passed since the port fell
  bit power_on_pending;                // powered on between tests, the block's power-on reset still to come
  bit ready_broken;                    // a READY header was corrupted since INIT
  bit judge_up_flit;                   // the first flit sent in UP brought the block up
  bit up_flit_pending;                 // that flit has not been sent again yet
  logic [9:0] up_flit_seq;

  // TRANSMIT STATE
  logic [9:0] tx_next;
  logic [9:0] tx_oldest;
  flit_t retransmit[512];
  bit replaying;
  logic [9:0] replay_pointer;
  int replay_timer;
  logic [11:0] limit[4];
  logic [11:0] spent[4];
  int unsigned next_id;
  longint acks_sent_total;             // acknowledgment flits sent since INIT
  bit ack_frozen;
  logic [9:0] frozen_ack;
  logic [9:0] ack_sent;                // ack field of the last header sent in UP
  logic [9:0] block_next;              // next new sequence number of the block, from headers taken in UP

  // RECEIVE STATE
  logic [9:0] expected;
  bit nak_pending;
  bit nak_blocked;
  int size[4];
  int occupancy[4];
  int held_at_init[4];                 // own buffer still occupied when INIT was entered
  logic [11:0] returned[4];            // credits returned since INIT
  drain_t drains[$];
  pending_ack_t acks[$];

  // SET BY A TEST THROUGH THE HIERARCHY
  int nak_ack_shift;                   // added to the ack field of the next forced NAK, whose CRC stays good
  bit relink_request;                  // restart the link alone at the next cycle, keeping the acknowledgments

  // WHAT THE BLOCK SHOWS
  logic [9:0] dut_next;
  longint delivered_at_init[4];        // fabric deliveries when this end entered INIT
  longint delivered_at_up[4];          // and when it came up
  longint fabric_history[4][64];
  bit limit_reported;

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

  function automatic int credit(int vc);
    logic [11:0] available;
    available = limit[vc] - spent[vc];
    if (available >= 12'd2048) return 0;
    return int'(available);
  endfunction

  function automatic int unacked();
    return int'(10'(tx_next - tx_oldest));
  endfunction

  function automatic session_t own_session();
    return {epoch, restarts};
  endfunction

  // receive buffer contents survive a link restart, so only what drains from now on is returned
  function automatic void enter_init();
    state = INIT;
    tx_next = '0;
    tx_oldest = '0;
    replaying = 1'b0;
    replay_pointer = '0;
    replay_timer = 0;
    expected = '0;
    nak_pending = 1'b0;
    nak_blocked = 1'b0;
    acks_sent_total = 0;
    ready_broken = 1'b0;
    judge_up_flit = 1'b0;
    up_flit_pending = 1'b0;
    ack_frozen = 1'b0;
    ack_sent = '0;
    block_next = '0;
    limit_reported = 1'b0;
    for (int v = 0; v < 4; v++) begin
      limit[v] = '0;
      spent[v] = '0;
      held_at_init[v] = occupancy[v];
      returned[v] = '0;
      size[v] = far_size[LINK][v];
      delivered_at_init[v] = fab_delivered[LINK][v];
      delivered_at_up[v] = fab_delivered[LINK][v];
    end
    far_init_count[LINK]++;
    far_session[LINK] = own_session();
    afq_tb_scoreboard::far_restart(LINK);
  endfunction

  // the far end's own core reset empties its buffers and forgets what it was to acknowledge
  function automatic void reset_end();
    epoch = ~epoch;
    resets = resets + 2'd1;
    restarts = resets;
    drains.delete();
    acks.delete();
    for (int v = 0; v < 4; v++) occupancy[v] = 0;
    block_restarts_allowed[LINK]++;
    if (state == UP) afq_tb_scoreboard::far_reset_alone(LINK, block_session[LINK]);
    enter_init();
  endfunction

  // a power-on of both ends, between the tests of one run
  function automatic void power_on();
    epoch = 1'b0;
    resets = '0;
    restarts = '0;
    seen = '0;
    block_session_known = 1'b0;
    block_up_known = 1'b0;
    reset_shown = -1;
    reset_init_due = 1'b0;
    reset_settled = 1'b0;
    power_on_pending = 1'b1;
    drains.delete();
    acks.delete();
    for (int v = 0; v < 4; v++) occupancy[v] = 0;
    enter_init();
    far_init_count[LINK] = 0;

    // tallies restart with the block's own counters
    far_crc_injected[LINK] = 0;
    far_dut_naks[LINK] = 0;
    far_naks_sent[LINK] = 0;
    far_naks_lost[LINK] = 0;
    far_rx_flits[LINK] = 0;
    far_tx_flits[LINK] = 0;
    far_tx_new[LINK] = 0;
    far_stale_slots[LINK] = 0;
    block_session_changes[LINK] = 0;
    block_unknown_in_reset[LINK] = 0;
  endfunction

  // a link restart of this end alone, as on a new session of the block; the block's session is
  // learnt again from its next header
  function automatic void relink();
    restarts = restarts + 2'd1;
    block_session_known = 1'b0;
    if (state == UP) afq_tb_scoreboard::far_reset_alone(LINK, block_session[LINK]);
    enter_init();
  endfunction

  // the block's session seen in UP differs from the one taken: it has restarted
  function automatic void restart_from_up(session_t session);
    if (far_restarts_allowed[LINK] == 0)
      fail($sformatf("far end %0d restarted by block session %0d (taken %0d) with no reset of the block",
                     LINK, session, seen));
    else far_restarts_allowed[LINK]--;
    restarts = restarts + 2'd1;
    enter_init();

    // Injected fault: the restart forgets the flits still in the buffer, so the limits it advertises
    // let the block overrun it.
    if (far_overrun_after_reset)
      for (int v = 0; v < 4; v++) held_at_init[v] = 0;
  endfunction

  initial begin
    state = INIT;
    out_valid = 1'b0;
    out_flit = '0;
    out_hdr = '0;
    out_crc = '0;
    tx_next = '0;
    tx_oldest = '0;
    expected = '0;
    dut_next = '0;
    epoch = 1'b0;
    resets = 2'd0;
    restarts = 2'd0;
    seen = '0;
    up_flit_seq = '0;
    reset_shown = -1;
    reset_init_due = 1'b0;
    reset_settled = 1'b0;
    for (int v = 0; v < 4; v++) begin
      limit[v] = '0;
      spent[v] = '0;
      returned[v] = '0;
      occupancy[v] = 0;
      held_at_init[v] = 0;
      size[v] = 0;
    end
  end

  // A write tagged before the block's last core reset is gone from the model, also when two resets
  // have brought the epoch back.
  function automatic bit stale(pending_ack_t slot);
    return slot.tag[7] !== afq_ref_model::core_epoch || !afq_ref_model::is_write(slot.id);
  endfunction

  // index of the next acknowledgment that may leave, -1 for none; while acknowledgments are held,
  // the oldest leaves on a release count and any other only when freed by its write id
  function automatic int ack_ready(int from);
    if (!far_hold_acks[LINK] || far_ack_release[LINK] > 0)
      return (acks.size() > from && acks[from].due <= cycle) ? from : -1;
    for (int i = from; i < acks.size() && acks[i].due <= cycle; i++) if (far_free_acks.exists(acks[i].id)) return i;
    return -1;
  endfunction

  function automatic pending_ack_t take_ack(int index);
    pending_ack_t slot;
    slot = acks[index];
    acks.delete(index);
    if (far_free_acks.exists(slot.id)) far_free_acks.delete(slot.id);
    else if (far_hold_acks[LINK]) far_ack_release[LINK]--;
    return slot;
  endfunction

  // RECEIVED FLIT
  function automatic void take_flit(flit_t flit);
    logic [1:0] vc;
    int draw;
    vc = flit[1:0];
    occupancy[vc]++;
    far_rx_flits[LINK]++;
    if (occupancy[vc] > size[vc])
      fail($sformatf("far end %0d: VC%0d receive buffer overflow, %0d flits against %0d credits", LINK, vc,
                     occupancy[vc], size[vc]));
    if (vc == 2'd3) drains.push_back('{cycle, int'(vc)});
    else drains.push_back('{cycle + longint'(pick(far_drain_min[LINK], far_drain_max[LINK])), int'(vc)});
    afq_tb_scoreboard::link_delivered(LINK, flit, cycle, seen);
    if (vc == 2'd0) begin
      draw = pick(0, 99);
      if (draw >= far_lose_ack_pct[LINK])
        acks.push_back('{id_of(flit), flit[21:14], cycle + longint'(far_ack_delay[LINK])});
    end
  endfunction

  // CREDIT CONSERVATION OF THE BLOCK'S ADVERTISED LIMITS
  // The limit is size - held + returned since INIT, which is size + all returns - all deliveries up to
  // the block's INIT entry. That entry lies between this end's INIT and its coming up, and returns may
  // take up to 63 cycles to reach the header.
  function automatic void limit_failure(string message);
    if (!far_soft_limits) fail(message);
    else if (!limit_reported) fault(message);
    limit_reported = 1'b1;
  endfunction

  function automatic void check_block_limits(header_t header);
    logic [11:0] advertised;
    logic [11:0] most;
    logic [11:0] least;
    for (int v = 0; v < 4; v++) begin
      advertised = header[22 + 12 * v +: 12] - 12'(far_dut_size[LINK][v]);
      if (v == ACK) begin
        most = 12'(acks_sent_total);
        least = advertised;
      end else begin
        most = 12'(fab_returned[LINK][v] - delivered_at_init[v]);
        least = 12'(fabric_history[v][6'(cycle + 1)] - delivered_at_up[v]);
      end
      if (12'(most - advertised) >= 12'd2048)
        limit_failure($sformatf("link %0d advertises VC%0d limit %0d, above size %0d less held plus returned (%0d)", LINK,
                       v, header[22 + 12 * v +: 12], far_dut_size[LINK][v], $signed(most)));
      if (12'(advertised - least) >= 12'd2048)
        limit_failure($sformatf("link %0d advertises VC%0d limit %0d, below size %0d less held plus returned 63 cycles ago (%0d)",
                       LINK, v, header[22 + 12 * v +: 12], far_dut_size[LINK][v], $signed(least)));
    end
  endfunction

  function automatic string code_text(logic [1:0] code);
    case (code)
      CODE_ACK: return "ACK";
      CODE_NAK: return "NAK";
      CODE_INIT: return "INIT";
      default: return "READY";
    endcase
  endfunction

  // SESSIONS THE BLOCK SENDS
  function automatic void watch_block_session(header_t header);
    session_t session;
    session = session_of(header);
    if (reset_settled && header[21:20] != CODE_INIT)
      fail($sformatf("link %0d sends code %0d in core reset", LINK, header[21:20]));
    if (reset_init_due && !block_power_on && session !== afq_ref_model::next_session(LINK))
      fail($sformatf("link %0d sends session %0d in core reset, expected %0d", LINK, session,
                     afq_ref_model::next_session(LINK)));
    if (!block_session_known) begin
      block_session_known = 1'b1;
      block_session[LINK] = session;
      block_up_known = header[21:20] == CODE_ACK || header[21:20] == CODE_NAK;
      return;
    end

    // UP is left only for INIT of a new session
    if (session == block_session[LINK]) begin
      if (header[21:20] == CODE_ACK || header[21:20] == CODE_NAK) block_up_known = 1'b1;
      // a reset shorter than 12 cycles may still be followed by INIT of the old session
      else if (block_up_known && !block_in_reset && cycle >= block_reset_start + 12)
        fail($sformatf("link %0d sends code %0d in session %0d after it was UP in it", LINK, header[21:20], session));
      return;
    end
    block_up_known = header[21:20] == CODE_ACK || header[21:20] == CODE_NAK;
    if (far_mute_on_restart[LINK] && !block_in_reset) begin
      far_mute_on_restart[LINK] = 1'b0;
      far_mute[LINK] = 1'b1;
    end
    if (!block_in_reset && cycle >= block_reset_settled) begin
      if (block_restarts_allowed[LINK] > 0 && session == {block_session[LINK][2], block_session[LINK][1:0] + 2'd1})
        block_restarts_allowed[LINK]--;
      else
        fail($sformatf("link %0d changed its session from %0d to %0d with no reset on either side", LINK,
                       block_session[LINK], session));
    end
    if (trace) $display("%0d: link %0d session %0d -> %0d, code %0d", cycle, LINK, block_session[LINK], session,
                        header[21:20]);
    block_session[LINK] = session;
    block_session_changes[LINK]++;
  endfunction

  // ONE CYCLE
  always begin
    logic good;
    logic corrupted;
    logic [1:0] code;
    logic [9:0] header_seq;
    logic [9:0] header_ack;
    logic [9:0] distance;
    logic came_up;
    logic taken;
    session_t header_session;
    logic send_valid;
    flit_t send_flit;
    logic [9:0] send_seq;
    logic [1:0] send_code;
    header_t send_header;
    logic [31:0] send_crc;
    int draw;
    int kind;
    int total;
    logic shift_ack;
    logic blind;

    @(negedge clk);

    if (!seeded) begin
      random_state = seed * 32'h9E37_79B9 + 32'(LINK) * 32'h85EB_CA6B + 32'h2545_F491;
      if (random_state == 0) random_state = 1;
      seeded = 1'b1;
      enter_init();
      far_init_count[LINK] = 0;
    end
    if (far_power_on_request[LINK]) begin
      far_power_on_request[LINK] = 1'b0;
      power_on();
    end
    if (far_reset_request[LINK] || cycle == far_reset_at[LINK]) begin
      far_reset_request[LINK] = 1'b0;
      reset_end();
    end
    if (relink_request) begin
      relink_request = 1'b0;
      relink();
    end

    for (int v = 0; v < 4; v++) fabric_history[v][6'(cycle)] = fab_returned[LINK][v];

    // a NAK planned for this cycle, whichever process ran first at this edge
    if (cycle == far_nak_at[LINK]) begin
      far_deaf[LINK] = 1'b0;
      far_force_nak[LINK] = 1'b1;
    end

    // observe the block's transmit side
    good = (crc32(in_hdr, in_valid, in_flit) === in_crc) && !$isunknown({in_hdr, in_valid});
    code = in_hdr[21:20];
    header_seq = in_hdr[9:0];
    header_ack = in_hdr[19:10];
    header_session = session_of(in_hdr);

    // From the twelfth cycle after the port falls, every header must be a good INIT of the session
    // the link will take. A register loaded only when the reset ends may still be unknown during the
    // power-on reset.
    if (!block_in_reset) reset_shown = -1;
    else if (reset_shown < 0 && cycle > block_reset_start && (!good || code == CODE_INIT))
      reset_shown = cycle;
    reset_init_due = block_in_reset && cycle >= block_reset_start + 12;
    reset_settled = reset_init_due;

    // The block's core reset empties the fabric's receive buffers, and its link enters INIT as the reset
    // ends, with nothing held. A far end that is not UP does not restart for that INIT, so its baseline
    // follows the fabric through the reset.
    if (block_in_reset && state != UP)
      for (int v = 0; v < 4; v++) delivered_at_init[v] = fab_delivered[LINK][v];

    if (reset_settled && !good) begin
      if (block_power_on && $isunknown({in_hdr, in_valid, in_crc})) block_unknown_in_reset[LINK]++;
      else fail($sformatf("link %0d sends a header with a bad CRC in core reset", LINK));
    end
    if (trace_link == LINK)
      $display("%0d: link %0d out %s %s seq %0d ack %0d session %0d echo %0d%s", cycle, LINK,
               good ? "good" : "BAD ", code == CODE_ACK ? "ACK  " : code == CODE_NAK ? "NAK  " :
               code == CODE_INIT ? "INIT " : "READY", header_seq, header_ack, header_session, echo_of(in_hdr),
               in_valid ? $sformatf(" flit %08h kind %0d peer %0d", id_of(in_flit), kind_of(in_flit),
                                    peer_of(in_flit)) : "");
    // Before the power-on reset has acted, the block's registers may hold any value, a valid CRC
    // among them, so its headers are ignored until INIT of the first session is due. Between tests the
    // block still runs the old test's session until that reset, so nothing is learnt from it either,
    // and the buffer sizes are taken again as it begins, once the next test has set them.
    if (block_power_on && power_on_pending) begin
      power_on_pending = 1'b0;
      for (int v = 0; v < 4; v++) size[v] = far_size[LINK][v];
    end
    if ((block_power_on && !reset_init_due) || power_on_pending) good = 1'b0;
    if (good) begin
      watch_block_session(in_hdr);
      if (in_valid) begin
        afq_tb_scoreboard::link_seen(LINK, in_flit, cycle, header_session);
        distance = header_seq + 10'd1 - dut_next;
        if (distance >= 10'd1 && distance <= 10'd511) dut_next = header_seq + 10'd1;
      end else begin
        dut_next = header_seq;
      end
      if (code == CODE_NAK && state == UP) far_dut_naks[LINK]++;

      // INIT and READY carry no flit, and seq is 0 until the first new flit of the session
      if ((code == CODE_INIT || code == CODE_READY) && (in_valid !== 1'b0 || in_flit !== '0 || header_seq != 10'd0))
        fault($sformatf("link %0d sends %s seq %0d ack %0d session %0d echo %0d with valid %b%s", LINK,
                        code_text(code), header_seq, header_ack, header_session,
                        echo_of(in_hdr), in_valid,
                        (in_flit !== '0) ? $sformatf(" and flit %08h kind %0d", id_of(in_flit), kind_of(in_flit)) : ""));
      if (trace && in_valid && kind_of(in_flit) == ATOMIC)
        $display("%0d: link %0d sends seq %0d atomic %08h%s", cycle, LINK, header_seq, id_of(in_flit),
                 (10'(dut_next - header_seq - 10'd1) < 10'd512 && header_seq + 10'd1 != dut_next) ? " (replay)" : "");
      if (far_replay_seen_cycle[LINK] < 0 && in_valid) far_replay_seen_cycle[LINK] = cycle;
    end
    far_dut_unacked[LINK] = int'(10'(dut_next - expected));

    if (good && in_valid && far_dropped_cycle[LINK] >= 0 && far_dropped_again_cycle[LINK] < 0 &&
        int'(header_seq) == far_dropped_seq[LINK])
      far_dropped_again_cycle[LINK] = cycle;

    corrupted = 1'b0;
    if (state == UP && cycle >= longint'(far_errors_after[LINK]) && far_rx_error_pct[LINK] > 0) begin
      draw = pick(0, 99);
      if (draw < far_rx_error_pct[LINK]) corrupted = 1'b1;
    end

    // A flit taken as corrupted while no NAK is blocked brings one NAK, and only that NAK is lost, so the
    // block has to find the gap with its replay timer.
    if (far_drop_next[LINK] && state == UP && good && in_valid && !far_deaf[LINK] && !nak_blocked &&
        (code == CODE_ACK || code == CODE_NAK) && header_session == seen && header_seq == expected) begin
      far_drop_next[LINK] = 1'b0;
      far_lose_nak[LINK] = 1;
      far_dropped_seq[LINK] = int'(header_seq);
      far_dropped_cycle[LINK] = cycle;
      far_dropped_again_cycle[LINK] = -1;
      corrupted = 1'b1;
    end

    // what the block sends while this end is blind reaches it later, after the window
    blind = cycle < far_blind_until[LINK];
    if (good && !corrupted && !blind) begin
      // link state
      came_up = 1'b0;
      case (state)
        INIT: begin
          // Held in INIT, this end echoes the block's session in INIT headers, which must not bring
          // the block up.
          if (far_init_hold[LINK] > 0 && (code == CODE_ACK || code == CODE_NAK) && header_session == seen
              && block_session_known)
            fail($sformatf("link %0d came up on an INIT header of session %0d", LINK, own_session()));
          if (code == CODE_INIT || code == CODE_READY) begin
            seen = header_session;
            if (far_init_hold[LINK] > 0) far_init_hold[LINK]--;
            else state = READY;
          end
        end
        READY: begin
          if (code != CODE_INIT && echo_of(in_hdr) == own_session()) begin
            seen = header_session;
            state = UP;
            came_up = 1'b1;
            for (int v = 0; v < 4; v++) begin
              far_dut_size[LINK][v] = int'(afq_ref_model::rx_size[v]);
              delivered_at_up[v] = fab_delivered[LINK][v];
            end
            judge_up_flit = ready_broken;
          end else if ((code == CODE_INIT || code == CODE_READY) && header_session != seen) begin
            seen = header_session;
          end
        end
        default: if (header_session != seen) restart_from_up(header_session);
      endcase

      // headers of the session taken with INIT or READY are old in UP
      taken = state == UP && (came_up || code == CODE_ACK || code == CODE_NAK);
      if (taken) begin
        for (int v = 0; v < 4; v++) limit[v] = in_hdr[22 + 12 * v +: 12];
        check_block_limits(in_hdr);
        if (echo_of(in_hdr) != own_session())
          fail($sformatf("link %0d echoes session %0d in UP, the far end is in %0d", LINK, echo_of(in_hdr),
                         own_session()));
        if (up_flit_pending && !came_up && header_ack != up_flit_seq)
          fail($sformatf("link %0d took flit %0d in the header that brought it up (acknowledges %0d)", LINK,
                         up_flit_seq, header_ack));
      end

      if (taken && (code == CODE_ACK || code == CODE_NAK)) begin
        if (!in_valid) block_next = header_seq;
        else if (10'(header_seq + 10'd1 - block_next) >= 10'd1 && 10'(header_seq + 10'd1 - block_next) <= 10'd511)
          block_next = header_seq + 10'd1;

        // cumulative acknowledgment
        distance = header_ack - tx_oldest;
        if (distance != 10'd0 && int'(distance) <= unacked()) begin
          tx_oldest = header_ack;
          replay_timer = 0;
          if (replaying && 10'(replay_pointer - tx_oldest) > 10'(tx_next - tx_oldest)) replay_pointer = tx_oldest;
          if (replay_pointer == tx_next) replaying = 1'b0;
        end
        if (code == CODE_NAK && unacked() > 0 && int'(10'(header_ack - tx_oldest)) <= unacked()) begin
          replaying = (header_ack != tx_next);
          replay_pointer = header_ack;
          replay_timer = 0;
        end

        // flit, never from the header that brought this end up
        if (in_valid && !far_deaf[LINK] && !came_up) begin
          distance = header_seq - expected;
          if (distance == 10'd0) begin
            expected = expected + 10'd1;
            nak_blocked = 1'b0;
            take_flit(in_flit);
          end else if (distance <= 10'd511) begin
            if (!nak_blocked) begin
              nak_pending = 1'b1;
              nak_blocked = 1'b1;
            end
          end
        end
      end
    end else if (state == UP && !far_deaf[LINK] && !blind) begin
      if (!nak_blocked) begin
        nak_pending = 1'b1;
        nak_blocked = 1'b1;
      end
    end

    // receive buffer drains and returns credit
    for (int i = 0; i < drains.size(); i++) begin
      if (drains[i].due <= cycle && !(far_keep[LINK] && drains[i].vc != 3)) begin
        occupancy[drains[i].vc]--;
        returned[drains[i].vc] = returned[drains[i].vc] + 12'd1;
        drains.delete(i);
        i--;
      end
    end

    // replay timer and spontaneous replays
    if (state == UP && unacked() > 0) begin
      replay_timer++;
      if (far_timeout[LINK] > 0 && replay_timer >= far_timeout[LINK]) begin
        replaying = 1'b1;
        replay_pointer = tx_oldest;
        replay_timer = 0;
      end else if (far_dup_pct[LINK] > 0 && !replaying) begin
        draw = pick(0, 999);
        if (draw < far_dup_pct[LINK]) begin
          replaying = 1'b1;
          replay_pointer = tx_oldest;
          replay_timer = 0;
        end
      end
    end else begin
      replay_timer = 0;
    end

    // next transmit cycle
    send_valid = 1'b0;
    send_flit = '0;
    send_seq = tx_next;
    send_code = CODE_ACK;
    shift_ack = 1'b0;
    case (state)
      INIT: begin
        send_code = CODE_INIT;
        send_seq = '0;
      end
      READY: send_code = CODE_READY;
      default: begin
        if (nak_pending || far_force_nak[LINK]) send_code = CODE_NAK;
        shift_ack = far_force_nak[LINK] && nak_ack_shift != 0;
        // a forced NAK stands for a gap, so no further NAK goes out until the expected flit arrives
        if (far_force_nak[LINK] && state == UP) nak_blocked = 1'b1;
        if (replaying) begin
          send_valid = 1'b1;
          send_seq = replay_pointer;
          send_flit = retransmit[replay_pointer[8:0]];
          if (replay_pointer == up_flit_seq) up_flit_pending = 1'b0;
          replay_pointer = replay_pointer + 10'd1;
          if (replay_pointer == tx_next) replaying = 1'b0;
        end else if (unacked() < 512) begin
          // acknowledgments first
          if (ack_ready(0) >= 0 && credit(ACK) > 0) begin
            logic second;
            int index;
            pending_ack_t first_slot;
            pending_ack_t second_slot;
            index = ack_ready(0);
            first_slot = take_ack(index);
            index = ack_ready(index);
            second = index >= 0;
            if (second) begin
              second_slot = take_ack(index);
            end else begin
              second_slot = '{0, 8'd0, 0};
            end
            next_id++;
            send_flit = make_ack_flit(1'b1, first_slot.tag, second, second_slot.tag,
                                      32'h8000_0000 | (32'(LINK) << 28) | (next_id & 32'h0FFF_FFFF),
                                      LINK);
            send_valid = 1'b1;
            acks_sent_total++;
            if (stale(first_slot)) far_stale_slots[LINK]++;
            else afq_tb_scoreboard::write_acked(first_slot.id, cycle + 1);
            if (second) begin
              if (stale(second_slot)) far_stale_slots[LINK]++;
              else afq_tb_scoreboard::write_acked(second_slot.id, cycle + 1);
            end
          end else if ((far_send_pct[LINK] > 0 && far_send_count[LINK] != 0) || cycle == far_send_at[LINK]) begin
            draw = pick(0, 99);
            if (draw < far_send_pct[LINK] || cycle == far_send_at[LINK]) begin
              total = far_kind_weight[LINK][0] + far_kind_weight[LINK][1] + far_kind_weight[LINK][2];
              draw = pick(0, total - 1);
              kind = (draw < far_kind_weight[LINK][0]) ? WRITE :
                     (draw < far_kind_weight[LINK][0] + far_kind_weight[LINK][1]) ? ATOMIC : DATA;
              if (total > 0 && credit(kind) > 0) begin
                next_id++;
                send_flit = make_flit(kind, pick(0, 1023), 8'(pick_word()),
                                      32'h8000_0000 | (32'(LINK) << 28) | (next_id & 32'h0FFF_FFFF),
                                      {pick_word(), pick_word(), 10'(pick_word())});
                send_valid = 1'b1;
                afq_tb_scoreboard::far_sent(LINK, send_flit);
                if (far_send_count[LINK] > 0) far_send_count[LINK]--;
              end
            end
          end
          // an empty acknowledgment flit when the first header in UP must carry a flit and no credit is left
          if (!send_valid && judge_up_flit && credit(ACK) > 0) begin
            next_id++;
            send_flit = make_ack_flit(1'b0, 8'd0, 1'b0, 8'd0,
                                      32'h8000_0000 | (32'(LINK) << 28) | (next_id & 32'h0FFF_FFFF), LINK);
            send_valid = 1'b1;
            acks_sent_total++;
          end
          if (send_valid) begin
            if (judge_up_flit) begin
              up_flit_pending = 1'b1;
              up_flit_seq = tx_next;
            end
            kind = kind_of(send_flit);
            retransmit[tx_next[8:0]] = send_flit;
            send_seq = tx_next;
            tx_next = tx_next + 10'd1;
            spent[kind] = spent[kind] + 12'd1;
            far_tx_new[LINK]++;
          end
        end
      end
    endcase
    far_force_nak[LINK] = 1'b0;
    if (state == UP) judge_up_flit = 1'b0;

    // a frozen ack field leaves the block's flits unacknowledged although they are taken
    if (!far_freeze_ack[LINK] || state != UP) ack_frozen = 1'b0;
    else if (!ack_frozen) begin
      ack_frozen = 1'b1;
      frozen_ack = expected;
    end
    if (state == UP) ack_sent = ack_frozen ? frozen_ack : expected;
    send_header = make_header(send_seq, (state == UP) ? ack_sent : 10'd0, send_code,
                              12'(size[0] - held_at_init[0]) + returned[0],
                              12'(size[1] - held_at_init[1]) + returned[1],
                              12'(size[2] - held_at_init[2]) + returned[2],
                              12'(size[3] - held_at_init[3]) + returned[3], own_session(), seen);
    if (shift_ack) begin
      send_header[19:10] = send_header[19:10] + 10'(nak_ack_shift);
      nak_ack_shift = 0;
    end
    send_crc = crc32(send_header, send_valid, send_flit);

    // corrupted READY headers leave the block to come up on the first flit
    if (send_code == CODE_READY && far_break_ready[LINK] > 0) begin
      far_break_ready[LINK]--;
      ready_broken = 1'b1;
      send_crc[3] = ~send_crc[3];
    end

    // errors towards the block
    if (far_mute[LINK]) begin
      send_crc[11] = ~send_crc[11];
      far_crc_injected[LINK]++;
    end else if (state == UP && send_code == CODE_NAK) begin
      if (far_lose_nak[LINK] > 0) begin
        far_lose_nak[LINK]--;
        far_naks_lost[LINK]++;
        send_crc[0] = ~send_crc[0];
        far_crc_injected[LINK]++;
      end else begin
        far_naks_sent[LINK]++;
      end
    end else if (state == UP && cycle >= longint'(far_errors_after[LINK]) && far_tx_error_pct[LINK] > 0) begin
      draw = pick(0, 99);
      if (draw < far_tx_error_pct[LINK]) begin
        if (pick(0, 1) == 1) begin
          for (int v = 0; v < 4; v++) send_header[22 + 12 * v +: 12] = send_header[22 + 12 * v +: 12] + 12'd16;
          send_header[19:10] = send_header[19:10] + 10'd3;
        end else begin
          send_crc[7] = ~send_crc[7];
        end
        far_crc_injected[LINK]++;
      end
    end
    if (send_code == CODE_NAK) far_nak_drive_cycle[LINK] = cycle;
    if (trace && state == UP && send_code == CODE_NAK) $display("%0d: far end %0d sends NAK for %0d", cycle, LINK, expected);
    nak_pending = 1'b0;

    if (trace_link == LINK)
      $display("%0d: link %0d in  %s %s seq %0d ack %0d%s", cycle, LINK,
               send_crc == crc32(send_header, send_valid, send_flit) ? "good" : "BAD ",
               send_code == CODE_ACK ? "ACK  " : send_code == CODE_NAK ? "NAK  " :
               send_code == CODE_INIT ? "INIT " : "READY", send_seq, (state == UP) ? ack_sent : 10'd0,
               send_valid ? $sformatf(" flit %08h kind %0d", id_of(send_flit), kind_of(send_flit)) : "");
    if (send_valid) far_tx_flits[LINK]++;
    out_valid = send_valid;
    out_flit = send_flit;
    out_hdr = send_header;
    out_crc = send_crc;

    if (trace && far_state[LINK] != state)
      $display("%0d: far end %0d state %0d -> %0d, session %0d, taken %0d", cycle, LINK, far_state[LINK], state,
               own_session(), seen);
    far_state[LINK] = state;
    far_pending_acks[LINK] = acks.size();
    for (int v = 0; v < 4; v++) begin
      far_occupancy[LINK][v] = occupancy[v];
      far_credit_left[LINK][v] = credit(v);
    end
    far_block_unacked[LINK] = (state == UP) ? int'(10'(block_next - ack_sent)) : 0;
  end

endmodule
