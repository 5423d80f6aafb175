`timescale 1ns / 1ps

// Index and field arguments are full integers of which only the low bits are read.
/* verilator lint_off UNUSEDSIGNAL */

package afq_ref_model;

  // FIXED LATENCIES
  localparam longint NAK_TO_REPLAY = 7;    // input register 0, CRC 1-2, buffer address 3, data 4, header 5-6, pins 7
  localparam longint ACK_TO_RELEASE = 12;  // CRC 0-2, tracker 3-5, head 6, word 7, slice 8, partition 9, header 10-11, pins 12
  // An atomic accepted at edge 0 joins its queue at 1, is looked up at 2 and meets release
  // arbitration at 3 when nothing holds it, the stage the acknowledgment path reaches at 6.
  localparam longint ENQUEUE_TO_RELEASE = 3 + ACK_TO_RELEASE - 6;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH = 12'h004;
  localparam logic [11:0] ADDR_RX_SIZE0 = 12'h010;
  localparam logic [11:0] ADDR_EPOCH = 12'h020;
  localparam logic [11:0] ADDR_CORE_RESETS = 12'h024;
  localparam logic [11:0] ADDR_LOST_FLITS = 12'h028;
  localparam logic [11:0] ADDR_LOST_ENTRIES = 12'h02C;
  localparam logic [11:0] ADDR_LOST_ATOMICS = 12'h030;
  localparam logic [11:0] ADDR_ACK_LIFETIME = 12'h034;
  localparam logic [11:0] ADDR_REPLAY_TIMEOUT = 12'h100;
  localparam logic [11:0] ADDR_STATUS = 12'h104;
  localparam logic [11:0] ADDR_DROPPED_ACKS = 12'h108;
  localparam logic [11:0] ADDR_HEAD_WAIT = 12'h10C;
  localparam logic [11:0] ADDR_LINK_CRC = 12'h110;
  localparam logic [11:0] ADDR_LINK_NAKS = 12'h114;
  localparam logic [11:0] ADDR_LINK_REPLAYS = 12'h118;
  localparam logic [11:0] ADDR_LINK_TIMEOUTS = 12'h11C;
  localparam logic [11:0] ADDR_FENCE_TIMEOUT = 12'h150;
  localparam logic [11:0] ADDR_EXPIRED_ENTRIES = 12'h154;
  localparam logic [11:0] ADDR_DISCARDED_ATOMICS = 12'h158;

  localparam logic [15:0] ACK_LIFETIME_RESET = 16'd8192;
  localparam logic [15:0] HEAD_WAIT_RESET = 16'd4096;
  localparam logic [15:0] FENCE_TIMEOUT_RESET = 16'd16384;

  // The core reset reaches the register clock through a synchroniser and the ready registers
  // through the core's reset pipeline, so times counted in cfg_clk cycles are judged this loosely.
  localparam longint HOLD_MARGIN_CFG = 24;

  localparam logic [31:0] ID_VALUE = 32'h4146_5101;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum int {REG_NONE, REG_CFG_RO, REG_CFG_RW, REG_CORE_RO, REG_CORE_RW} reg_type_t;

  // cfg registers
  logic [31:0] scratch;
  logic [9:0] rx_size[4];
  logic epoch;
  logic [1:0] reset_count;             // EPOCH[2:1], core resets modulo 4
  logic [15:0] core_resets;
  logic [15:0] lost_flits;
  logic [15:0] lost_entries;
  logic [15:0] lost_atomics;
  logic [15:0] ack_lifetime;
  longint reset_start_cfg;             // cfg_clk cycle at which the last core reset began, -1 long past
  longint write_hold_end_cfg;          // EPOCH[3] set until then, -1 none
  longint atomic_hold_end_cfg;         // EPOCH[4] set until then, -1 none
  bit judge_write_hold;                // a read of EPOCH compares bits 3 and 4 too

  // core registers and core state
  logic [11:0] replay_timeout;
  logic [15:0] head_wait;
  logic [15:0] fence_timeout;
  logic [15:0] expired_entries;
  logic [15:0] discarded_atomics;
  logic core_epoch;                    // epoch the core took when its reset ended
  logic [2:0] core_session[4];         // session of each link when the core reset ended
  logic [2:0] held_session[4];         // session of each link when the last core reset began
  bit held_known;                      // no held session at power-on

  // WRITES AND ATOMICS
  typedef struct {
    int peer;
    longint accept_edge;
    int lane;
    int index;                         // position among the writes to its peer
    bit acked;
    longint ack_edge;
    logic epoch;
    bit lost;                          // its acknowledgment will never come
    bit written_off;                   // its entry has expired and been freed
  } write_t;

  typedef struct {
    int peer;
    longint accept_edge;
    int lane;
    int wait_count;                    // writes to its peer accepted before it
    bit doomed;                        // waits for a lost write, so it must be discarded
  } atomic_t;

  write_t writes[int unsigned];
  int unsigned peer_writes[1024][$];   // write ids in acceptance order
  int peer_first_unacked[1024];        // writes before this index are all acknowledged
  longint peer_prefix_ack[1024][$];    // latest ack edge over the writes before each index
  atomic_t atomics[int unsigned];
  int unsigned queues[16][$];
  int released_count;
  longint released_edge[int unsigned];
  longint accepted_edge[int unsigned];  // every atomic, kept after its release
  int unsigned discarded_ids[$];       // discards not yet taken by the scoreboard

  // release schedule, one release per edge over all queues
  typedef struct {
    int peer;
    longint accept_edge;
    int wait_count;
  } scheduled_t;

  bit schedule_on;                     // every release must fall on the edge the schedule gives
  longint schedule_edge;               // last edge decided
  int schedule_rotate;                 // queue served first at the next edge
  int unsigned schedule_queues[16][$];
  scheduled_t schedule_items[int unsigned];
  longint scheduled_edge[int unsigned];
  int unsigned schedule_unseen[$];     // released by the schedule, not yet seen at a port
  int last_release_queue;              // queue of the last release or discard, -1 for none

  function automatic string hex(int unsigned value);
    return $sformatf("%08h", value);
  endfunction

  function automatic logic [15:0] saturating_add(logic [15:0] count, int amount);
    return (int'(count) + amount > 65535) ? 16'hFFFF : count + 16'(amount);
  endfunction

  // RESETS
  // A register reset while the core runs keeps what the core depends on. One that overlaps a core
  // reset clears EPOCH, so if it comes within ACK_LIFETIME of the core reset's start, which the
  // model takes for granted, writes are held as after a close core reset. The window then ends by
  // the reset value of ACK_LIFETIME.
  function automatic void cfg_reset(bit core_in_reset = 1'b1);
    scratch = '0;
    lost_flits = '0;
    lost_entries = '0;
    lost_atomics = '0;
    if (!core_in_reset) return;
    for (int v = 0; v < 4; v++) rx_size[v] = 10'd64;
    epoch = 1'b0;
    reset_count = '0;
    core_resets = '0;
    ack_lifetime = ACK_LIFETIME_RESET;
    if (reset_start_cfg >= 0) begin
      write_hold_end_cfg = reset_start_cfg + longint'(ack_lifetime);
      if (atomic_hold_end_cfg >= 0) atomic_hold_end_cfg = write_hold_end_cfg;
    end
  endfunction

  function automatic int outstanding_peers();
    int count;
    count = 0;
    for (int p = 0; p < 1024; p++) begin
      if (peer_first_unacked[p] < peer_writes[p].size()) count++;
    end
    return count;
  endfunction

  function automatic int atomics_held();
    return atomics.num();
  endfunction

  // called when the reset begins (edge_number: core_rst_n falls): loss counters take what the core held
  // The block counts an atomic that has reached a partition's input register in LOST_FLITS instead,
  // so this holds only when the lanes have been still for a few cycles before the reset.
  function automatic void core_reset_begin(int flits_lost, longint edge_number);
    int entries;
    int held;
    longint start_cfg;
    bit recent;
    entries = outstanding_peers();
    held = atomics_held();
    if (core_resets != 16'hFFFF) core_resets++;
    lost_flits = saturating_add(lost_flits, flits_lost);
    lost_entries = saturating_add(lost_entries, entries);
    lost_atomics = saturating_add(lost_atomics, held);
    epoch = ~epoch;
    reset_count = reset_count + 2'd1;
    held_session = core_session;
    held_known = 1'b1;

    // Until ACK_LIFETIME has passed since the reset began, atomics are held if writes were
    // outstanding, and writes if the reset came within ACK_LIFETIME of the one before.
    start_cfg = edge_number / 2;
    recent = reset_start_cfg >= 0 && start_cfg - reset_start_cfg < longint'(ack_lifetime);
    if (recent)
      write_hold_end_cfg = start_cfg + longint'(ack_lifetime);
    else
      write_hold_end_cfg = -1;
    if (entries > 0 || (recent && atomic_hold_end_cfg >= 0))
      atomic_hold_end_cfg = start_cfg + longint'(ack_lifetime);
    else
      atomic_hold_end_cfg = -1;
    reset_start_cfg = start_cfg;
  endfunction

  // core edge after which ready[0] is free of the hold after a core reset, -1 without one
  function automatic longint write_hold_end();
    return (write_hold_end_cfg < 0) ? -1 : 2 * write_hold_end_cfg;
  endfunction

  // core edge after which ready[1] is free of the hold after a core reset, -1 without one
  function automatic longint atomic_hold_end();
    return (atomic_hold_end_cfg < 0) ? -1 : 2 * atomic_hold_end_cfg;
  endfunction

  // a hold bit of EPOCH at a core edge; known is 0 close to the start and the end of the hold
  function automatic bit hold_flag(longint end_cfg, longint edge_number, output bit known);
    longint now_cfg;
    now_cfg = edge_number / 2;
    known = 1'b1;
    if (end_cfg < 0) return 1'b0;
    if (now_cfg < reset_start_cfg + HOLD_MARGIN_CFG) known = 1'b0;
    if (now_cfg > end_cfg - HOLD_MARGIN_CFG && now_cfg < end_cfg + HOLD_MARGIN_CFG) known = 1'b0;
    return now_cfg < end_cfg;
  endfunction

  // EPOCH[3]
  function automatic bit write_hold_flag(longint edge_number, output bit known);
    return hold_flag(write_hold_end_cfg, edge_number, known);
  endfunction

  // EPOCH[4]
  function automatic bit atomic_hold_flag(longint edge_number, output bit known);
    return hold_flag(atomic_hold_end_cfg, edge_number, known);
  endfunction

  // Session a link sends from the twelfth cycle of a core reset and takes when it ends. A link
  // takes the next count rather than the session it held, which only a register reset with the core
  // reset can bring back. The model takes each link to be still in its session of the last core
  // reset, as it is unless the link restarted since.
  function automatic logic [2:0] next_session(int link);
    if (held_known && {epoch, reset_count} == held_session[link]) return {epoch, reset_count + 2'd1};
    return {epoch, reset_count};
  endfunction

  // After power-on the session a link held before is unknown, so it may take either count. The
  // session seen is kept for the next core reset.
  function automatic bit power_on_session(int link, logic [2:0] session);
    if (session !== {epoch, reset_count} && session !== {epoch, reset_count + 2'd1}) return 1'b0;
    core_session[link] = session;
    return 1'b1;
  endfunction

  function automatic void core_reset_end();
    writes.delete();
    atomics.delete();
    for (int p = 0; p < 1024; p++) begin
      peer_writes[p].delete();
      peer_prefix_ack[p].delete();
      peer_first_unacked[p] = 0;
    end
    for (int q = 0; q < 16; q++) queues[q].delete();
    discarded_ids.delete();
    for (int q = 0; q < 16; q++) schedule_queues[q].delete();
    schedule_items.delete();
    schedule_unseen.delete();
    schedule_edge = -1;
    schedule_rotate = 0;
    last_release_queue = -1;
    replay_timeout = 12'd256;
    head_wait = HEAD_WAIT_RESET;
    fence_timeout = FENCE_TIMEOUT_RESET;
    expired_entries = '0;
    discarded_atomics = '0;
    core_epoch = epoch;
    for (int i = 0; i < 4; i++) core_session[i] = next_session(i);
  endfunction

  // REGISTER ACCESS
  // The two functions below stay out of line. Expanded at every register access, they made the
  // bench's compiled model ten times larger.
  function automatic reg_type_t reg_type(logic [11:0] address);
    /* verilator no_inline_task */
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      ADDR_ID, ADDR_EPOCH, ADDR_CORE_RESETS, ADDR_LOST_FLITS, ADDR_LOST_ENTRIES,
      ADDR_LOST_ATOMICS: return REG_CFG_RO;
      ADDR_SCRATCH, 12'h010, 12'h014, 12'h018, 12'h01C, ADDR_ACK_LIFETIME: return REG_CFG_RW;
      ADDR_REPLAY_TIMEOUT, ADDR_HEAD_WAIT, ADDR_FENCE_TIMEOUT: return REG_CORE_RW;
      ADDR_STATUS, ADDR_DROPPED_ACKS, ADDR_EXPIRED_ENTRIES, ADDR_DISCARDED_ATOMICS: return REG_CORE_RO;
      default: begin
        if (word >= 12'h110 && word <= 12'h14C) return REG_CORE_RO;
        return REG_NONE;
      end
    endcase
  endfunction

  function automatic logic [1:0] expected_response(logic [11:0] address, bit core_in_reset);
    /* verilator no_inline_task */
    reg_type_t kind;
    kind = reg_type(address);
    if (kind == REG_NONE) return DECERR;
    if ((kind == REG_CORE_RO || kind == REG_CORE_RW) && core_in_reset) return SLVERR;
    return OKAY;
  endfunction

  // value a read at a core edge must return; known is 0 where only the test can judge it
  function automatic logic [31:0] read_value(logic [11:0] address, output bit known, input longint edge_number = -1);
    logic [11:0] word;
    bit hold;
    bit hold_known;
    bit atomic;
    bit atomic_known;
    word = {address[11:2], 2'b00};
    known = 1'b1;
    case (word)
      ADDR_ID: return ID_VALUE;
      ADDR_SCRATCH: return scratch;
      12'h010, 12'h014, 12'h018, 12'h01C: return {22'd0, rx_size[word[3:2]]};
      ADDR_EPOCH: begin
        hold = write_hold_flag(edge_number, hold_known);
        atomic = atomic_hold_flag(edge_number, atomic_known);
        return {27'd0, atomic, hold, reset_count, epoch};
      end
      ADDR_CORE_RESETS: return {16'd0, core_resets};
      ADDR_LOST_FLITS: return {16'd0, lost_flits};
      ADDR_LOST_ENTRIES: return {16'd0, lost_entries};
      ADDR_LOST_ATOMICS: return {16'd0, lost_atomics};
      ADDR_ACK_LIFETIME: return {16'd0, ack_lifetime};
      ADDR_REPLAY_TIMEOUT: return {20'd0, replay_timeout};
      ADDR_HEAD_WAIT: return {16'd0, head_wait};
      ADDR_FENCE_TIMEOUT: return {16'd0, fence_timeout};
      ADDR_EXPIRED_ENTRIES: return {16'd0, expired_entries};
      ADDR_DISCARDED_ATOMICS: return {16'd0, discarded_atomics};
      default: begin
        known = (reg_type(address) == REG_NONE);
        return '0;
      end
    endcase
  endfunction

  // bits of a read that are compared: EPOCH[4:3] only where their time is clear and judged
  function automatic logic [31:0] read_care(logic [11:0] address, longint edge_number);
    bit hold_known;
    bit atomic_known;
    logic [31:0] care;
    if ({address[11:2], 2'b00} != ADDR_EPOCH) return '1;
    void'(write_hold_flag(edge_number, hold_known));
    void'(atomic_hold_flag(edge_number, atomic_known));
    care = '1;
    if (!judge_write_hold || !hold_known) care[3] = 1'b0;
    if (!judge_write_hold || !atomic_known) care[4] = 1'b0;
    return care;
  endfunction

  // A new ACK_LIFETIME moves the end of the holds. Once the old or the new value has passed since
  // the last core reset began, the holds end and the next core reset is not close. Without the edge
  // of the write only 0 is judged.
  function automatic void lifetime_written(logic [15:0] old_lifetime, longint edge_number);
    longint end_cfg;
    longint now_cfg;
    if (reset_start_cfg < 0) return;
    end_cfg = reset_start_cfg + longint'(ack_lifetime);
    now_cfg = edge_number / 2;
    if (ack_lifetime == 0 || (edge_number >= 0 && (now_cfg >= end_cfg ||
                                                   now_cfg >= reset_start_cfg + longint'(old_lifetime)))) begin
      reset_start_cfg = -1;
      write_hold_end_cfg = -1;
      atomic_hold_end_cfg = -1;
    end else if (edge_number >= 0) begin
      if (write_hold_end_cfg > now_cfg) write_hold_end_cfg = end_cfg;
      if (atomic_hold_end_cfg > now_cfg) atomic_hold_end_cfg = end_cfg;
    end
  endfunction

  function automatic void write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                         bit core_in_reset, longint edge_number = -1);
    logic [11:0] word;
    logic [31:0] mask;
    logic [15:0] old_lifetime;
    word = {address[11:2], 2'b00};
    for (int b = 0; b < 4; b++) mask[8*b +: 8] = {8{strobe[b]}};
    case (word)
      ADDR_SCRATCH: scratch = (scratch & ~mask) | (data & mask);
      12'h010, 12'h014, 12'h018, 12'h01C:
        rx_size[word[3:2]] = (rx_size[word[3:2]] & ~mask[9:0]) | (data[9:0] & mask[9:0]);
      ADDR_ACK_LIFETIME: begin
        old_lifetime = ack_lifetime;
        ack_lifetime = (ack_lifetime & ~mask[15:0]) | (data[15:0] & mask[15:0]);
        lifetime_written(old_lifetime, edge_number);
      end
      ADDR_REPLAY_TIMEOUT:
        if (!core_in_reset) replay_timeout = (replay_timeout & ~mask[11:0]) | (data[11:0] & mask[11:0]);
      ADDR_HEAD_WAIT:
        if (!core_in_reset) head_wait = (head_wait & ~mask[15:0]) | (data[15:0] & mask[15:0]);
      ADDR_FENCE_TIMEOUT:
        if (!core_in_reset) fence_timeout = (fence_timeout & ~mask[15:0]) | (data[15:0] & mask[15:0]);
      default: ;
    endcase
  endfunction

  // FENCE ORDERING
  // Lanes of one edge must be reported in lane order, lane 0 first.
  function automatic void write_accepted(int unsigned id, int peer, longint edge_number, int lane);
    write_t w;
    w.peer = peer;
    w.accept_edge = edge_number;
    w.lane = lane;
    w.index = peer_writes[peer].size();
    w.acked = 1'b0;
    w.ack_edge = 0;
    w.epoch = core_epoch;
    w.lost = 1'b0;
    w.written_off = 1'b0;
    writes[id] = w;
    peer_writes[peer].push_back(id);
  endfunction

  function automatic void atomic_accepted(int unsigned id, int peer, longint edge_number, int lane);
    atomic_t a;
    a.peer = peer;
    a.accept_edge = edge_number;
    a.lane = lane;
    a.wait_count = peer_writes[peer].size();
    a.doomed = waits_for_lost(peer, a.wait_count);
    atomics[id] = a;
    accepted_edge[id] = edge_number;
    queues[peer % 16].push_back(id);
    schedule_items[id] = '{peer, edge_number, a.wait_count};
    schedule_queues[peer % 16].push_back(id);
  endfunction

  function automatic logic write_epoch(int unsigned id);
    if (!writes.exists(id)) return core_epoch;
    return writes[id].epoch;
  endfunction

  function automatic bit is_write(int unsigned id);
    return writes.exists(id);
  endfunction

  function automatic bit waits_for_lost(int peer, int wait_count);
    for (int index = peer_first_unacked[peer]; index < wait_count; index++) begin
      if (writes[peer_writes[peer][index]].lost && !writes[peer_writes[peer][index]].written_off) return 1'b1;
    end
    return 1'b0;
  endfunction

  // a written-off write no longer holds later atomics
  function automatic void advance_prefix(int peer);
    int index;
    longint latest;
    while (peer_first_unacked[peer] < peer_writes[peer].size()) begin
      index = peer_first_unacked[peer];
      if (!writes[peer_writes[peer][index]].acked && !writes[peer_writes[peer][index]].written_off) break;
      latest = writes[peer_writes[peer][index]].ack_edge;
      if (index > 0 && peer_prefix_ack[peer][index - 1] > latest) latest = peer_prefix_ack[peer][index - 1];
      peer_prefix_ack[peer].push_back(latest);
      peer_first_unacked[peer]++;
    end
  endfunction

  // ack_edge is the edge at which the block's link input register first captures the slot
  function automatic void ack_arrived(int unsigned id, longint ack_edge);
    if (!writes.exists(id)) return;
    if (writes[id].acked) return;
    writes[id].acked = 1'b1;
    writes[id].ack_edge = ack_edge;
    advance_prefix(writes[id].peer);
  endfunction

  // earliest edge at which the atomic may show at its transmit port, or -1 while it must wait
  function automatic longint earliest_release(int unsigned id);
    atomic_t a;
    longint earliest;
    a = atomics[id];
    if (peer_first_unacked[a.peer] < a.wait_count) return -1;
    earliest = a.accept_edge + 1;
    if (a.wait_count > 0 && peer_prefix_ack[a.peer][a.wait_count - 1] + ACK_TO_RELEASE > earliest)
      earliest = peer_prefix_ack[a.peer][a.wait_count - 1] + ACK_TO_RELEASE;
    return earliest;
  endfunction

  // LOST WRITES AND DISCARDS
  // The acknowledgments of the peer's outstanding writes will never come. Atomics that wait for them
  // must be discarded, never released.
  function automatic void writes_lost(int peer);
    for (int index = peer_first_unacked[peer]; index < peer_writes[peer].size(); index++) begin
      if (!writes[peer_writes[peer][index]].acked) writes[peer_writes[peer][index]].lost = 1'b1;
    end
    foreach (atomics[id]) begin
      if (atomics[id].peer == peer && waits_for_lost(peer, atomics[id].wait_count)) atomics[id].doomed = 1'b1;
    end
  endfunction

  function automatic void entry_expired();
    expired_entries = saturating_add(expired_entries, 1);
  endfunction

  // the expired entry has been written off: atomics accepted from now on do not wait for the lost writes
  function automatic void writes_written_off(int peer);
    for (int index = peer_first_unacked[peer]; index < peer_writes[peer].size(); index++) begin
      if (writes[peer_writes[peer][index]].lost) writes[peer_writes[peer][index]].written_off = 1'b1;
    end
    advance_prefix(peer);
  endfunction

  function automatic void discard(int unsigned id);
    int queue;
    queue = atomics[id].peer % 16;
    for (int i = 0; i < queues[queue].size(); i++) begin
      if (queues[queue][i] == id) begin
        queues[queue].delete(i);
        break;
      end
    end
    atomics.delete(id);
    last_release_queue = queue;
    discarded_ids.push_back(id);
    discarded_atomics = saturating_add(discarded_atomics, 1);
  endfunction

  function automatic int doomed_count(int peer);
    int count;
    count = 0;
    foreach (atomics[id]) if (atomics[id].peer == peer && atomics[id].doomed) count++;
    return count;
  endfunction

  // the block has counted every doomed atomic of the peer as discarded
  function automatic void discard_doomed(int peer);
    int unsigned doomed[$];
    foreach (atomics[id]) if (atomics[id].peer == peer && atomics[id].doomed) doomed.push_back(id);
    foreach (doomed[i]) discard(doomed[i]);
  endfunction

  // returns an empty string when the release is allowed; doomed atomics ahead in the queue are discarded
  function automatic string atomic_released(int unsigned id, int link, longint edge_number);
    atomic_t a;
    longint earliest;
    int queue;
    int position;
    if (!atomics.exists(id)) return $sformatf("atomic %s released but not held", hex(id));
    a = atomics[id];
    queue = a.peer % 16;
    if (link != a.peer % 4)
      return $sformatf("atomic %s to peer %0d left on link %0d", hex(id), a.peer, link);
    if (a.doomed)
      return $sformatf("atomic %s to peer %0d released although writes to its peer accepted before it were lost",
                       hex(id), a.peer);
    position = -1;
    for (int i = 0; i < queues[queue].size(); i++) begin
      if (queues[queue][i] == id) begin
        position = i;
        break;
      end
      if (!atomics[queues[queue][i]].doomed) break;
    end
    if (position < 0)
      return $sformatf("atomic %s to peer %0d left queue %0d out of order", hex(id), a.peer, queue);
    for (int i = 0; i < position; i++) discard(queues[queue][0]);
    earliest = earliest_release(id);
    if (earliest < 0)
      return $sformatf("atomic %s to peer %0d released with %0d earlier writes unacknowledged",
                       hex(id), a.peer, a.wait_count - peer_first_unacked[a.peer]);
    if (edge_number < earliest)
      return $sformatf("atomic %s to peer %0d released at edge %0d, earliest allowed %0d",
                       hex(id), a.peer, edge_number, earliest);
    if (schedule_on) begin
      string problem;
      problem = schedule_check(id, edge_number);
      if (problem != "") return problem;
    end
    void'(queues[queue].pop_front());
    atomics.delete(id);
    last_release_queue = queue;
    released_edge[id] = edge_number;
    released_count++;
    return "";
  endfunction

  function automatic int queue_depth(int queue);
    return queues[queue].size();
  endfunction

  function automatic int outstanding_writes(int peer);
    return peer_writes[peer].size() - peer_first_unacked[peer];
  endfunction

  // RELEASE SCHEDULE
  // A head is ready ACK_TO_RELEASE after the last acknowledgment it waits for, and no earlier than
  // ENQUEUE_TO_RELEASE after its acceptance. At each edge the first queue in rotating order whose
  // head is ready releases it, and the rotation then starts after that queue. Discards, replays and
  // credit stalls are not scheduled, nor a free atomic that arrives as the last one of its queue
  // leaves or beside another queue's release, whose word and lookup wait for reads that the
  // interface does not time. A test turns the schedule on only without them.
  function automatic longint ready_edge(int unsigned id);
    scheduled_t item;
    longint ready;
    item = schedule_items[id];
    if (peer_first_unacked[item.peer] < item.wait_count) return -1;
    ready = item.accept_edge + ENQUEUE_TO_RELEASE;
    if (item.wait_count > 0 && peer_prefix_ack[item.peer][item.wait_count - 1] + ACK_TO_RELEASE > ready)
      ready = peer_prefix_ack[item.peer][item.wait_count - 1] + ACK_TO_RELEASE;
    return ready;
  endfunction

  function automatic void advance_schedule(longint edge_number);
    int queue;
    longint ready;
    bit idle;
    while (schedule_edge < edge_number) begin
      idle = 1'b1;
      for (int q = 0; q < 16; q++) if (schedule_queues[q].size() != 0) idle = 1'b0;
      if (idle) begin
        schedule_edge = edge_number;
        break;
      end
      schedule_edge++;
      for (int step = 0; step < 16; step++) begin
        queue = (schedule_rotate + step) % 16;
        if (schedule_queues[queue].size() == 0) continue;
        ready = ready_edge(schedule_queues[queue][0]);
        if (ready < 0 || ready > schedule_edge) continue;
        scheduled_edge[schedule_queues[queue][0]] = schedule_edge;
        schedule_unseen.push_back(schedule_queues[queue].pop_front());
        schedule_rotate = (queue + 1) % 16;
        break;
      end
    end
  endfunction

  function automatic string schedule_check(int unsigned id, longint edge_number);
    advance_schedule(edge_number);
    if (!scheduled_edge.exists(id))
      return $sformatf("atomic %s released at edge %0d, before the model's schedule releases it", hex(id), edge_number);
    if (scheduled_edge[id] != edge_number)
      return $sformatf("atomic %s released at edge %0d, the model's schedule gives edge %0d", hex(id), edge_number,
                       scheduled_edge[id]);
    foreach (schedule_unseen[i]) begin
      if (schedule_unseen[i] == id) begin
        schedule_unseen.delete(i);
        break;
      end
    end
    return "";
  endfunction

  // an atomic that the schedule released before the edge and the block has not sent yet
  function automatic string schedule_late(longint edge_number);
    advance_schedule(edge_number);
    if (schedule_unseen.size() != 0 && scheduled_edge[schedule_unseen[0]] < edge_number)
      return $sformatf("atomic %s not released by edge %0d, the model's schedule gives edge %0d",
                       hex(schedule_unseen[0]), edge_number, scheduled_edge[schedule_unseen[0]]);
    return "";
  endfunction

  // From a core reset on, or at any edge at which no atomic held can leave, so that none is on its
  // way to a port and the rotation follows from the last one that left.
  function automatic void schedule_start(longint edge_number);
    schedule_on = 1'b1;
    schedule_edge = edge_number;
    schedule_rotate = (last_release_queue + 1) % 16;
    schedule_unseen.delete();
    for (int q = 0; q < 16; q++) schedule_queues[q] = queues[q];
  endfunction

  // LATENCY PREDICTIONS
  function automatic longint predict_replay(longint nak_edge);
    return nak_edge + NAK_TO_REPLAY;
  endfunction

  // edge at which a held atomic at the head of its queue leaves once its writes are acknowledged,
  // with no contention
  function automatic longint predict_release(int unsigned id);
    atomic_t a;
    if (!atomics.exists(id)) return -1;
    a = atomics[id];
    if (queues[a.peer % 16].size() == 0 || queues[a.peer % 16][0] != id) return -1;
    return earliest_release(id);
  endfunction

  // At power-on no core reset has begun, so nothing is held.
  function automatic void start();
    held_known = 1'b0;
    reset_start_cfg = -1;
    write_hold_end_cfg = -1;
    atomic_hold_end_cfg = -1;
    cfg_reset();
    core_reset_end();
    released_count = 0;
    schedule_on = 1'b0;
  endfunction

endpackage
