`timescale 1ns / 1ps

package afq_tb_pkg;

  // FLIT AND HEADER
  typedef logic [127:0] flit_t;
  typedef logic [75:0] header_t;
  typedef logic [2:0] session_t;

  localparam int WRITE = 0;
  localparam int ATOMIC = 1;
  localparam int DATA = 2;
  localparam int ACK = 3;

  localparam logic [1:0] CODE_ACK = 2'd0;
  localparam logic [1:0] CODE_NAK = 2'd1;
  localparam logic [1:0] CODE_INIT = 2'd2;
  localparam logic [1:0] CODE_READY = 2'd3;

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;

  // SIMULATION STATE
  longint cycle;                       // rising core_clk edges so far
  int unsigned seed = 1;
  int fail_count;
  bit trace;                           // +trace prints every atomic and replay event
  int trace_link = -1;                 // +trace_link=N prints every cycle of link N

  // FAR-END SETTINGS, ONE PER LINK
  int far_size[4][4];                  // own receive buffer per VC
  int far_drain_min[4];
  int far_drain_max[4];
  bit far_keep[4];                     // the receive buffer keeps its VC0 to VC2 flits and returns no credit
  int far_ack_delay[4];                // cycles from a write to its acknowledgment
  bit far_hold_acks[4];
  int far_ack_release[4];              // slots that may leave while held
  int far_lose_ack_pct[4];
  int far_send_pct[4];                 // new traffic towards the block, percent of cycles
  int far_kind_weight[4][3];           // write, atomic, data
  int far_tx_error_pct[4];
  int far_rx_error_pct[4];
  int far_lose_nak[4];                 // NAK headers still to be corrupted
  bit far_drop_next[4];                // discard the next new block flit and lose the NAK it brings
  int far_dup_pct[4];                  // spontaneous replays, per mille of cycles
  bit far_deaf[4];                     // take no flit and send no NAK
  bit far_force_nak[4];
  longint far_nak_at[4];               // cycle in which to stop being deaf and send a NAK, -1 none
  longint far_reset_at[4];             // cycle in which the far end takes its own core reset, -1 none
  longint far_send_at[4];              // cycle in which to send one new flit of far_kind_weight, -1 none
  longint far_blind_until[4];          // the block's cycles before this one are still in flight and not taken
  int far_timeout[4];
  int far_errors_after[4];             // cycle before which no error is injected
  bit far_reset_request[4];            // the far end's own core reset, taken at its next cycle
  bit far_power_on_request[4];         // the far end starts again as at power-on, at its next cycle
  int far_break_ready[4];              // READY headers still to be corrupted
  bit far_mute_on_restart[4];          // corrupt every cycle once the block sends a new session
  bit far_mute[4];
  int far_send_count[4];               // new flits still to send, -1 without limit
  bit far_freeze_ack[4];               // headers keep the ack field they had when it was set
  bit far_soft_limits;                 // a wrong advertised limit is reported once and the test goes on
  bit far_overrun_after_reset;         // +far_overrun_after_reset: a restart after a core reset keeps no held flits
  int far_init_hold[4];                // INIT headers still sent after taking the block's session
  bit far_free_acks[int unsigned];     // held acknowledgments that may leave, by write id

  // FAR-END OBSERVATIONS
  int far_state[4];                    // 0 INIT, 1 READY, 2 UP
  int far_init_count[4];
  int far_crc_injected[4];             // corrupted cycles sent towards the block
  int far_dut_naks[4];                 // NAK headers the block sent
  int far_naks_sent[4];                // NAKs that reached the block
  int far_naks_lost[4];
  int far_dropped_seq[4];              // the block flit discarded on far_drop_next
  longint far_dropped_cycle[4];        // -1 until it is discarded
  longint far_dropped_again_cycle[4];  // -1 until the block sends it again
  int far_rx_flits[4];
  int far_tx_flits[4];
  int far_tx_new[4];
  int far_stale_slots[4];              // acknowledgment slots of the other epoch sent
  int far_pending_acks[4];
  int far_occupancy[4][4];             // own receive buffer per VC
  int far_dut_unacked[4];              // block flits not yet taken by this end
  longint far_nak_drive_cycle[4];
  longint far_replay_seen_cycle[4];
  int far_dut_size[4][4];              // block receive sizes expected after the last INIT
  int far_restarts_allowed[4];         // restarts of the far end that a reset of the block may cause
  int block_restarts_allowed[4];       // link restarts of the block that a far-end reset may cause
  session_t far_session[4];
  session_t block_session[4];          // last session the block sent in a good header
  int block_session_changes[4];
  int far_up_taken_early[4];           // flits the block took in the header that brought it up
  int far_credit_left[4][4];           // credit towards the block after this cycle
  int far_block_unacked[4];            // block flits sent and not acknowledged in the last header

  // BLOCK RESET WINDOW, SET BY THE TEST
  bit block_in_reset;
  bit block_power_on;                  // the first core reset, which starts from unknown state
  int block_unknown_in_reset[4];       // unknown headers seen during the power-on reset
  longint block_reset_start;
  longint block_reset_settled;         // header sessions are judged from this cycle on

  // FABRIC SETTINGS
  int fab_send_pct[4];                 // lane presents a random flit, percent of cycles
  int fab_kind_weight[4][4];
  int fab_peer_low;
  int fab_peer_count;
  bit fab_distinct_peers;              // every write to a new peer
  int fab_atomic_queue;                // -1: any, else peer[3:0] of every atomic
  int fab_credit_min;
  int fab_credit_max;
  bit fab_rogue;                       // present one flit without its ready now and then
  bit fab_ack_writes;                  // acknowledge writes seen at fab_rx
  bit fab_hold_credit[4][4];           // keep the flits of this link and VC, return no credit

  // FABRIC OBSERVATIONS
  int fab_accepted[4][4];              // lane, kind
  int fab_rx_count[4];
  int fab_ready_low_all[4];            // cycles with a VC ready low on every lane
  longint fab_returned[4][4];          // credits returned per link and VC
  longint fab_delivered[4][4];         // flits received per link and VC, less those dropped at core resets
  int fab_occupancy[4][4];
  int fab_peak_occupancy[4][4];

  // DIRECTED LANE FLITS
  typedef struct {
    flit_t flit;
    longint not_before;                // earliest capture edge
  } directed_t;

  directed_t directed_lane[4][$];
  directed_t directed_atomic[$];       // goes on whichever lane has ready[1]

  // CHECKS
  function automatic void fail(string message);
    $display("BENCH FAIL %0d: %s", cycle, message);
    fail_count++;
    $fatal(1, "checker failure");
  endfunction

  // a failure after which the test can still gather evidence
  function automatic void fault(string message);
    $display("BENCH FAIL %0d: %s", cycle, message);
    fail_count++;
  endfunction

  // CRC over {header, valid, flit}, most significant bit first
  function automatic logic [31:0] crc32(header_t header, logic valid, flit_t flit);
    logic [204:0] bits;
    logic [31:0] crc;
    logic feedback;
    bits = {header, valid, flit};
    crc = 32'hFFFF_FFFF;
    for (int i = 204; i >= 0; i--) begin
      feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  function automatic header_t make_header(logic [9:0] seq, logic [9:0] ack, logic [1:0] code,
                                          logic [11:0] limit0, logic [11:0] limit1,
                                          logic [11:0] limit2, logic [11:0] limit3,
                                          session_t session, session_t echo);
    return {echo, session, limit3, limit2, limit1, limit0, code, ack, seq};
  endfunction

  function automatic session_t session_of(header_t header);
    return header[72:70];
  endfunction

  function automatic session_t echo_of(header_t header);
    return header[75:73];
  endfunction

  // FLIT FIELDS
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int kind_of(flit_t flit);
    return int'(flit[1:0]);
  endfunction

  function automatic int peer_of(flit_t flit);
    return int'(flit[13:4]);
  endfunction

  function automatic int unsigned id_of(flit_t flit);
    return flit[127:96];
  endfunction

  function automatic flit_t make_flit(int kind, int peer, logic [7:0] tag, int unsigned id,
                                      logic [73:0] body);
    flit_t flit;
    flit = {id, body, tag, peer[9:0], kind[1:0], kind[1:0]};
    return flit;
  endfunction

  function automatic flit_t make_ack_flit(bit valid0, logic [7:0] tag0, bit valid1,
                                          logic [7:0] tag1, int unsigned id, int peer);
    flit_t flit;
    flit = '0;
    flit[1:0] = 2'd3;
    flit[3:2] = 2'd3;
    flit[13:4] = peer[9:0];
    flit[22] = valid0;
    flit[30:23] = tag0;
    flit[31] = valid1;
    flit[39:32] = tag1;
    flit[127:96] = id;
    return flit;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  int unsigned next_lane_id = 1;

  function automatic int unsigned new_lane_id();
    next_lane_id++;
    return next_lane_id & 32'h7FFF_FFFF;
  endfunction

endpackage
