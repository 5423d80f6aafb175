-- Writes leave for the far end at once and wait in the network until their
-- acknowledgment arrives. Every field of net is a ghost except the tag, and so
-- are the fields of a queue slot marked below.

const
  LANES: 2;                  -- lanes in use, 1 or 2
  PEERS: 2;                  -- both peers map to the one queue
  ENTRIES: 3;
  COUNT_MAX: 3;              -- 2-bit count
  DEPTH: 2;                  -- hold queue
  NET: 4;                    -- writes awaiting acknowledgment
  RESETS: 1;

  -- Features
  EXPIRY: false;             -- FENCE_TIMEOUT above 0, and writes may be lost
  LEAD: 5;                   -- window opening to boundary, in cycles
  TIMEOUT_OFF: false;        -- FENCE_TIMEOUT written to 0 and back while the core runs
  TIMEOUT_LOWERED: false;    -- FENCE_TIMEOUT lowered to end the running period early
  TIMEOUT_RAISED: false;     -- FENCE_TIMEOUT raised to move the coming boundary later
  HEAD_WAIT: false;          -- HEAD_WAIT above 0
  STREAM: false;             -- all lanes write the head's peer while ready[0] is high
  BANKS: false;              -- the hold queue's banks alone, below, in place of the rest
  STAGING: 6;                -- enqueue writes waiting for their bank

  -- Broken variants, each must fail
  EARLY_LOOKUP: false;       -- fence misses a write to its peer on a lower lane of its cycle
  FREE_IGNORES_PENDING: false;
  READY_IGNORES_PENDING: false;
  EXPIRED_HEAD_RELEASED: false;
  DISCARD_RELEASES: false;   -- a discarded head is sent as well
  DISCARD_UNCOUNTED: false;  -- a discarded head leaves without a count
  FREE_IGNORES_QUEUE: false; -- written-off entry freed without waiting for its window
  FREE_IGNORES_AGE: false;   -- entry written off without its quarantine
  DISCARD_NOT_OWED: false;   -- only releases shrink the window
  HOLD_IGNORES_WINDOW: false;
  HOLD_IGNORES_HEAD: false;
  WAIT_NEEDS_ELIGIBLE: false; -- a head's wait counts only while it is eligible
  TAKE_IGNORES_RISK: false;  -- FENCE_TIMEOUT taken at any edge without a quarantine
  TAKE_WAITS_FOR_RISK: false; -- every new FENCE_TIMEOUT waits until no entry is at risk
  ZERO_AT_PERIOD_END: false; -- 0 taken with an entry at risk in a period's last cycle
  READ_GIVES_WAY: false;     -- the lookahead read yields to two waiting writes

type
  lane_t: 0..1;
  peer_t: 0..PEERS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..COUNT_MAX;
  slot_t: 0..DEPTH-1;
  net_t: 0..NET-1;
  age_t: 0..2;
  input_t: enum { IDLE, WRITE0, WRITE1, ATOMIC0, ATOMIC1 };
  bank_t: 0..3;
  stage_t: 0..STAGING-1;
  position_t: 1..3;

  tag_t: record
    entry: entry_t;
    epoch: boolean;
    peer: peer_t;            -- ghost
  end;

  write_t: record
    valid: boolean;
    tag: tag_t;
    older: array [slot_t] of boolean;  -- accepted before queue slot
    lost: boolean;           -- its acknowledgment will never arrive
    given_up: boolean;       -- its entry expired while it was outstanding
    aged: boolean;           -- a boundary has passed since it left
  end;

  -- The fence is cleared when its entry is freed, which stands for the
  -- design's sticky clear and for the ahead count of a later owner.
  atomic_t: record
    peer: peer_t;
    fence: 0..ENTRIES;       -- entry fenced on at acceptance, ENTRIES for none
  end;

var
  count: array [entry_t] of count_t;
  owner: array [entry_t] of peer_t;
  pending: array [entry_t] of 0..2;      -- increments between lookup and add
  decrement: array [entry_t] of boolean; -- decoded acknowledgment
  expired: array [entry_t] of boolean;
  age: array [entry_t] of age_t;         -- boundaries without an acknowledgment, or since expiry
  written_off: array [entry_t] of boolean; -- count holds the window of the queue
  ahead: array [entry_t] of 0..DEPTH;    -- atomics held when taken, less grants
  release: array [entry_t] of boolean;   -- written-off entry free at the next edge
  ack_valid: boolean;                    -- tracker input register
  ack_tag: tag_t;
  timeout_on: boolean;                   -- FENCE_TIMEOUT in use above 0
  take: boolean;                         -- no quarantine or boundary before the last edge
  risk: boolean;                         -- an entry at risk before the last edge
  window: 0..LEAD;                       -- cycle of the window before a boundary, 0 outside
  expiry_hold: boolean;

  queue: array [slot_t] of atomic_t;
  held: 0..DEPTH;
  granted: boolean;                      -- a head left at the last edge
  waited: boolean;                       -- head has waited HEAD_WAIT cycles
  overdue: boolean;

  hold: boolean;                         -- distributor's write hold
  ready_write: boolean;
  ready_atomic: boolean;
  epoch: boolean;
  net: array [net_t] of write_t;
  resets: 0..RESETS;
  overdue_cycles: 0..3;                  -- ghost

  -- hold-queue banks
  staged: array [stage_t] of bank_t;     -- waiting writes, oldest first, 0 beyond the count
  staged_count: 0..STAGING;
  staged_wait: 0..2;                     -- cycles the oldest has waited
  room: boolean;                         -- ready[1] of the next cycle
  room_shown: boolean;                   -- ready[1] shown in this cycle
  lane_atomic: boolean;                  -- an atomic in a lane register
  run: boolean;                          -- one queue releases a run
  run_granted: boolean;                  -- and released at the last edge
  head_bank: bank_t;
  head_done: boolean;                    -- head looked up
  next_done: boolean;                    -- atom behind it looked up by the next edge
  known: array [position_t] of boolean;  -- peers read ahead of the head

-- HELPERS

function valid(e: entry_t): boolean;
begin
  if FREE_IGNORES_PENDING then
    return expired[e] | count[e] > 0;
  end;
  return expired[e] | count[e] > 0 | pending[e] > 0;
end;

function is_write(x: input_t): boolean;
begin
  return x = WRITE0 | x = WRITE1;
end;

function is_atomic(x: input_t): boolean;
begin
  return x = ATOMIC0 | x = ATOMIC1;
end;

function peer_of(x: input_t): 0..1;
begin
  if x = WRITE0 | x = ATOMIC0 then return 0; end;
  return 1;
end;

function free_net(): 0..NET;
var n: 0..NET;
begin
  n := 0;
  for i: net_t do
    if !net[i].valid then n := n + 1; end;
  end;
  return n;
end;

function head_eligible(): boolean;
begin
  return held > 0 & queue[0].fence = ENTRIES;
end;

function quarantine(): boolean;
begin
  for e: entry_t do
    if expired[e] & !written_off[e] then return true; end;
  end;
  return false;
end;

-- The sweep writes an entry off in the first cycle after its quarantine. A
-- later sweep only lengthens the hold, and it took the expiry run past its limit.
function sweep_due(e: entry_t): boolean;
begin
  return expired[e] & !written_off[e] & (age[e] = 2 | FREE_IGNORES_AGE);
end;

function any_sweep_due(): boolean;
begin
  for e: entry_t do
    if sweep_due(e) then return true; end;
  end;
  return false;
end;

-- With STREAM, while an atomic is held and ready[0] is high, every lane that
-- the network has room for writes the head's peer.
function stream_ok(lane0: input_t; lane1: input_t): boolean;
var room: 0..NET;
begin
  if !STREAM | held = 0 | !ready_write then return true; end;
  room := free_net();
  if room = 0 then return lane0 = IDLE & lane1 = IDLE; end;
  if !is_write(lane0) | peer_of(lane0) != queue[0].peer then return false; end;
  if LANES = 1 | room = 1 then return lane1 = IDLE; end;
  return is_write(lane1) & peer_of(lane1) = queue[0].peer;
end;

-- Lost writes that no atomic waits for are dropped from the network.
procedure tidy();
var referenced: boolean;
begin
  for i: net_t do
    if net[i].valid & net[i].lost & (net[i].given_up | net[i].tag.epoch != epoch) then
      referenced := false;
      for q: slot_t do
        if net[i].older[q] then referenced := true; end;
      end;
      if !referenced then
        undefine net[i];
        net[i].valid := false;
      end;
    end;
  end;
end;

procedure clear_core();
begin
  for e: entry_t do
    count[e] := 0;
    undefine owner[e];
    pending[e] := 0;
    decrement[e] := false;
    expired[e] := false;
    age[e] := 0;
    written_off[e] := false;
    ahead[e] := 0;
    release[e] := false;
  end;
  ack_valid := false;
  undefine ack_tag;
  timeout_on := EXPIRY;
  take := false;
  risk := false;
  window := 0;
  expiry_hold := false;
  undefine queue;
  held := 0;
  granted := false;
  waited := false;
  overdue := false;
  hold := true;
  ready_write := false;
  ready_atomic := false;
  overdue_cycles := 0;
end;

procedure clear_banks();
begin
  for i: stage_t do staged[i] := 0; end;
  staged_count := 0;
  staged_wait := 0;
  room := false;
  room_shown := false;
  lane_atomic := false;
  run := false;
  run_granted := false;
  head_bank := 0;
  head_done := false;
  next_done := false;
  for k: position_t do known[k] := false; end;
end;

startstate
begin
  clear_core();
  clear_banks();
  epoch := false;
  resets := 0;
  for i: net_t do
    undefine net[i];
    net[i].valid := false;
  end;
end;

-- CORE RESET

-- Writes already sent stay in the network, and their acknowledgments come
-- back with the old epoch.
rule "core reset"
  !BANKS & resets < RESETS
==>
begin
  resets := resets + 1;
  clear_core();
  epoch := !epoch;
  for i: net_t do
    if net[i].valid then
      for q: slot_t do net[i].older[q] := false; end;
    end;
  end;
  tidy();
end;

-- NETWORK AND TIMERS

-- A far end's core reset, or a flit lost in flight
ruleset i: net_t do
rule "write lost"
  EXPIRY & net[i].valid & !net[i].lost
==>
begin
  net[i].lost := true;
  net[i].aged := false;
  tidy();
end;
end;

-- The window matters only to an entry at risk, and none can come at risk
-- inside it. Without one, the boundary follows at once.
rule "window opens"
  EXPIRY & timeout_on & window = 0
==>
begin
  window := LEAD;
  for e: entry_t do
    if valid(e) & !expired[e] & age[e] = 1 then window := 1; end;
  end;
end;

-- The wait may end in any cycle, which stands for every HEAD_WAIT above 0.
rule "head has waited HEAD_WAIT cycles"
  HEAD_WAIT & held > 0 & !waited & (!WAIT_NEEDS_ELIGIBLE | head_eligible())
==>
begin
  waited := true;
end;

-- REGISTER WRITES
-- Each rule is the edge at which the tracker takes a value written earlier,
-- judged by take and risk from the cycle before that edge. The boundary and
-- window of the next cycle are registered at that edge from the old length, so
-- no value removes a boundary once window is at LEAD, and a 0 ends the window
-- only after the next cycle. Window at LEAD also marks the cycle before the
-- edge as the last of its period.

-- A 0 waits for no entry at risk only in a period's last cycle.
rule "FENCE_TIMEOUT of 0 taken"
  TIMEOUT_OFF & take & timeout_on
  & (!risk | (window < LEAD & !TAKE_WAITS_FOR_RISK) | ZERO_AT_PERIOD_END)
==>
begin
  timeout_on := false;
  take := false;
  risk := false;
end;

-- Any value is larger than a length of 0.
rule "FENCE_TIMEOUT above 0 taken"
  TIMEOUT_OFF & take & !timeout_on & (!risk | !TAKE_WAITS_FOR_RISK)
==>
begin
  timeout_on := true;
  take := false;
  risk := false;
end;

-- A lower FENCE_TIMEOUT moves the boundary to a later cycle of the window, or
-- ends the period without a boundary (w of 0). A higher one moves it to an
-- earlier cycle of the window, or out of it. The model applies either to the
-- cycle after the edge, one cycle early, which only adds traces.
ruleset w: 0..LEAD do
rule "lower FENCE_TIMEOUT taken"
  TIMEOUT_LOWERED & take & !risk & timeout_on & window < LEAD & (w > window | (w = 0 & window > 0))
==>
begin
  window := w;
  take := false;
  risk := false;
end;

rule "higher FENCE_TIMEOUT taken"
  TIMEOUT_RAISED & take & (!risk | !TAKE_WAITS_FOR_RISK) & timeout_on & window < LEAD & w < window
==>
begin
  window := w;
  take := false;
  risk := false;
end;
end;

-- ONE CYCLE

ruleset lane0: input_t; lane1: input_t; arrival: 0..NET; credit: boolean do
rule "cycle"
  -- Lanes present only with ready, and the network takes every write. A lone
  -- flit is always on lane 0, and credit is offered only to a head.
  !BANKS & (lane0 != IDLE | lane1 = IDLE) & (!credit | held > 0) & (LANES = 2 | lane1 = IDLE)
  & !((lane0 = ATOMIC0 | lane0 = ATOMIC1) & (lane1 = ATOMIC0 | lane1 = ATOMIC1))
  & (ready_write | (lane0 != WRITE0 & lane0 != WRITE1 & lane1 != WRITE0 & lane1 != WRITE1))
  & (ready_atomic | (lane0 != ATOMIC0 & lane0 != ATOMIC1 & lane1 != ATOMIC0 & lane1 != ATOMIC1))
  & (PEERS = 2 | (lane0 != WRITE1 & lane0 != ATOMIC1 & lane1 != WRITE1 & lane1 != ATOMIC1))
  & (arrival = NET | (net[arrival].valid & !net[arrival].lost))
  & (!STREAM | stream_ok(lane0, lane1))
==>
var lanes: array [lane_t] of input_t;
var sweep: boolean;
var live: array [entry_t] of boolean;
var writeoff_now: array [entry_t] of boolean;
var peer_entry: array [peer_t] of 0..ENTRIES;
var next_count: array [entry_t] of 0..COUNT_MAX + 2;
var next_pending: array [entry_t] of 0..2;
var next_decrement: array [entry_t] of boolean;
var next_expired: array [entry_t] of boolean;
var next_written_off: array [entry_t] of boolean;
var next_age: array [entry_t] of age_t;
var next_ahead: array [entry_t] of 0..DEPTH;
var expire_now: array [entry_t] of boolean;
var hit: array [lane_t] of 0..ENTRIES;
var placed: array [lane_t] of 0..NET;
var fence: 0..ENTRIES;
var writes: 0..2;
var n: 0..NET;
var decoded: 0..ENTRIES;
var boundary: boolean;
var at_risk: boolean;
var quarantine_before: boolean;
var any_quarantine: boolean;
var head_ready: boolean;
var head_discard: boolean;
var pick: boolean;
var released: boolean;
var discarded: boolean;
var overdue_now: boolean;
var held_before: 0..DEPTH;
var granted_before: boolean;
begin
  lanes[0] := lane0;
  lanes[1] := lane1;
  sweep := any_sweep_due();
  quarantine_before := quarantine();
  boundary := window = LEAD;
  held_before := held;
  granted_before := granted;

  -- Lanes pass over written-off entries and those the sweep writes off now.
  for e: entry_t do
    live[e] := valid(e);
    writeoff_now[e] := sweep & sweep_due(e);
  end;
  for p: peer_t do
    peer_entry[p] := ENTRIES;
  end;
  for e: entry_t do
    if live[e] & !written_off[e] & !writeoff_now[e] then peer_entry[owner[e]] := e; end;
  end;

  writes := 0;
  for l: lane_t do
    if is_write(lanes[l]) then
      writes := writes + 1;
      if overdue_cycles = 3 then
        error "write accepted while a head has waited HEAD_WAIT cycles";
      end;
    end;
  end;
  assume "network has room" writes <= free_net();

  -- ACKNOWLEDGMENT DECODE
  decoded := ENTRIES;
  for e: entry_t do
    next_decrement[e] := false;
  end;
  if ack_valid then
    if ack_tag.epoch = epoch then
      decoded := ack_tag.entry;
      if live[decoded] & !expired[decoded] then
        if owner[decoded] != ack_tag.peer then
          error "acknowledgment decrements an entry of another peer";
        end;
        next_decrement[decoded] := true;
      end;
    end;
  end;

  -- EXPIRY
  -- An acknowledgment decoded in the boundary cycle keeps its entry alive.
  at_risk := false;
  for e: entry_t do
    expire_now[e] := false;
    next_expired[e] := false;
    next_written_off[e] := false;
    next_age[e] := 0;
  end;
  if EXPIRY then
    for e: entry_t do
      if live[e] & !expired[e] & age[e] = 1 then
        at_risk := true;
        expire_now[e] := boundary & decoded != e;
      end;

      next_age[e] := age[e];
      if !live[e] then
        next_age[e] := 0;
      elsif expired[e] then
        if boundary & age[e] < 2 then next_age[e] := age[e] + 1; end;
      elsif decoded = e | expire_now[e] then
        next_age[e] := 0;
      elsif boundary then
        next_age[e] := 1;
      end;

      next_expired[e] := (expired[e] & !release[e]) | expire_now[e];
      next_written_off[e] := (written_off[e] & !release[e]) | writeoff_now[e];
    end;
  end;

  -- COUNT ADD
  -- An entry in quarantine counts nothing, and a written-off entry counts the
  -- atomics its queue held at the write-off.
  for e: entry_t do
    if decrement[e] & count[e] + pending[e] = 0 then
      error "acknowledgment takes a count below zero";
    end;
    next_count[e] := count[e] + pending[e] - (decrement[e] ? 1 : 0);
    if next_count[e] > COUNT_MAX then
      error "count wraps";
    end;
    next_pending[e] := 0;
    if expire_now[e] then
      if pending[e] > 0 then
        error "write increment discarded at expiry";
      end;
      next_count[e] := 0;
    end;
    if expired[e] & !written_off[e] then next_count[e] := 0; end;
    if writeoff_now[e] then next_count[e] := held_before; end;
    if release[e] then next_count[e] := 0; end;
    next_ahead[e] := ahead[e];
  end;

  -- WRITE LOOKUP AND ALLOCATION
  for l: lane_t do
    hit[l] := ENTRIES;
    if is_write(lanes[l]) then
      hit[l] := peer_entry[peer_of(lanes[l])];
      if hit[l] != ENTRIES then
        if expired[hit[l]] | expire_now[hit[l]] then
          error "write meets an expired entry";
        end;
      end;
      if hit[l] = ENTRIES & l = 1 then
        -- two lanes with one new peer share the entry
        if is_write(lanes[0]) & peer_of(lanes[0]) = peer_of(lanes[1]) then
          hit[l] := hit[0];
        end;
      end;
      if hit[l] = ENTRIES then
        for e: entry_t do
          if hit[l] = ENTRIES & !live[e] & next_pending[e] = 0 then
            hit[l] := e;
          end;
        end;
        if hit[l] = ENTRIES then
          error "write accepted with no free entry";
        end;
        if count[hit[l]] > 0 | pending[hit[l]] > 0 | expired[hit[l]] then
          error "entry taken while its count or pending increments are not zero";
        end;
        owner[hit[l]] := peer_of(lanes[l]);
        if EXPIRY then next_ahead[hit[l]] := held_before; end;
      end;
      next_pending[hit[l]] := next_pending[hit[l]] + 1;
    end;
  end;

  -- HEAD
  -- A head fenced on an entry waits until the entry is freed, and is discarded
  -- in its release slot once the entry has expired.
  head_ready := false;
  head_discard := false;
  if held > 0 then
    head_ready := queue[0].fence = ENTRIES;
    if EXPIRY & !head_ready then
      if expired[queue[0].fence] then
        if EXPIRED_HEAD_RELEASED then
          head_ready := true;
        else
          head_discard := true;
        end;
      end;
    end;
  end;
  pick := (head_ready & credit) | head_discard;
  discarded := pick & head_discard & !DISCARD_UNCOUNTED;
  released := pick & (!head_discard | DISCARD_RELEASES);

  if released & discarded then
    error "discarded atomic also released";
  end;
  if pick & !released & !discarded then
    error "atomic left the queue neither released nor discarded";
  end;
  if released then
    for i: net_t do
      if net[i].valid then
        if net[i].older[0] then
          error "atomic released before an earlier write to its peer is acknowledged";
        end;
      end;
    end;
  end;

  -- ACKNOWLEDGMENT ARRIVAL
  if arrival = NET then
    ack_valid := false;
    undefine ack_tag;
  else
    ack_valid := true;
    ack_tag := net[arrival].tag;
    undefine net[arrival];
    net[arrival].valid := false;
  end;

  -- RELEASE OR DISCARD
  if pick then
    for i: net_t do
      if net[i].valid then
        for q: slot_t do
          if q < DEPTH - 1 then
            net[i].older[q] := net[i].older[q+1];
          else
            net[i].older[q] := false;
          end;
        end;
      end;
    end;
    for q: slot_t do
      if q < DEPTH - 1 then queue[q] := queue[q+1]; end;
    end;
    undefine queue[DEPTH-1];
    held := held - 1;

    for e: entry_t do
      if next_ahead[e] > 0 then next_ahead[e] := next_ahead[e] - 1; end;
      if next_written_off[e] & next_count[e] > 0 & (released | !DISCARD_NOT_OWED) then
        next_count[e] := next_count[e] - 1;
      end;
    end;
  end;

  -- BOUNDARY
  -- The acknowledgment lifetime is shorter than FENCE_TIMEOUT, so a write still
  -- unacknowledged at the second boundary after it left is lost.
  if boundary then
    for i: net_t do
      if net[i].valid then
        if !net[i].lost then
          if net[i].aged then
            net[i].lost := true;
            net[i].aged := false;
          else
            net[i].aged := true;
          end;
        end;
      end;
    end;
  end;

  -- WRITES LEAVE
  -- Writes in the network before this cycle are older than any atomic now.
  for l: lane_t do
    placed[l] := NET;
    if is_write(lanes[l]) then
      n := NET;
      for i: net_t do
        if n = NET & !net[i].valid then n := i; end;
      end;
      net[n].valid := true;
      net[n].tag.entry := hit[l];
      net[n].tag.epoch := epoch;
      net[n].tag.peer := peer_of(lanes[l]);
      for q: slot_t do net[n].older[q] := false; end;
      net[n].lost := false;
      net[n].given_up := false;
      net[n].aged := false;
      placed[l] := n;
    end;
  end;

  -- ATOMIC ACCEPTANCE
  -- The fence is the entry of its peer, or the entry that a write on the lower
  -- lane takes for its peer in this cycle.
  for l: lane_t do
    if is_atomic(lanes[l]) then
      if held = DEPTH then
        error "atomic accepted into a full queue";
      end;
      fence := peer_entry[peer_of(lanes[l])];
      if l = 1 & !EARLY_LOOKUP then
        if is_write(lanes[0]) & peer_of(lanes[0]) = peer_of(lanes[1]) then
          fence := hit[0];
        end;
      end;
      queue[held].peer := peer_of(lanes[l]);
      queue[held].fence := fence;

      for i: net_t do
        -- writes on higher lanes of this cycle are not older, and writes from
        -- before a core reset or given up at an expiry are not ordered
        if net[i].valid then
          if net[i].tag.epoch = epoch & net[i].tag.peer = peer_of(lanes[l])
             & !net[i].given_up & !(l = 0 & placed[1] = i) then
            net[i].older[held] := true;
          end;
        end;
      end;
      held := held + 1;
    end;
  end;

  if EXPIRY then
    -- GIVE UP
    for e: entry_t do
      if expire_now[e] then
        for i: net_t do
          if net[i].valid then
            if net[i].tag.epoch = epoch & net[i].tag.entry = e then
              net[i].given_up := true;
            end;
          end;
        end;
      end;
    end;

    -- QUARANTINE AND WINDOW
    for e: entry_t do
      if expired[e] & release[e] then
        for s: slot_t do
          if s < held then
            if queue[s].fence = e then
              error "expired entry freed while an atomic fenced on it is queued";
            end;
          end;
        end;
        for i: net_t do
          if net[i].valid then
            if !net[i].lost & net[i].tag.epoch = epoch & net[i].tag.entry = e then
              error "expired entry freed while a write tagged with it can still be acknowledged";
            end;
          end;
        end;
      end;
    end;
  end;
  granted := HEAD_WAIT & pick;

  -- HEAD WAIT
  -- A head that took over at the last edge starts its wait again.
  if HEAD_WAIT then
    overdue_now := held_before > 0 & waited;
    if held_before = 0 | granted_before then
      waited := false;
    end;
    if overdue_now then
      if overdue_cycles < 3 then overdue_cycles := overdue_cycles + 1; end;
    else
      overdue_cycles := 0;
    end;
  else
    overdue_now := false;
  end;

  -- REGISTERS
  -- A freed entry clears the fences on it. The release is judged from the
  -- write-off of the last cycle, as the design registers it.
  any_quarantine := false;
  n := 0;
  for e: entry_t do
    release[e] := written_off[e] & (next_count[e] <= next_ahead[e] | FREE_IGNORES_QUEUE);
    count[e] := next_count[e];
    pending[e] := next_pending[e];
    decrement[e] := next_decrement[e];
    expired[e] := next_expired[e];
    written_off[e] := next_written_off[e];
    age[e] := next_age[e];
    ahead[e] := next_ahead[e];
    if expired[e] then
      if !written_off[e] then any_quarantine := true; end;
    elsif count[e] = 0 & (pending[e] = 0 | FREE_IGNORES_PENDING) then
      undefine owner[e];
      age[e] := 0;
      ahead[e] := 0;
      release[e] := false;
      n := n + 1;
      for s: slot_t do
        if s < held then
          if queue[s].fence = e then queue[s].fence := ENTRIES; end;
        end;
      end;
    end;
  end;

  -- READY AND WRITE HOLD
  ready_write := n >= LANES & !hold;
  for e: entry_t do
    if !expired[e] then
      if READY_IGNORES_PENDING then
        if count[e] + LANES > COUNT_MAX then ready_write := false; end;
      else
        if count[e] + pending[e] + LANES > COUNT_MAX then ready_write := false; end;
      end;
    end;
  end;
  hold := expiry_hold | (overdue & !HOLD_IGNORES_HEAD);
  expiry_hold := any_quarantine | (window > 0 & at_risk & !HOLD_IGNORES_WINDOW);
  overdue := overdue_now;
  ready_atomic := held < DEPTH;

  -- FENCE_TIMEOUT TAKE
  take := (TIMEOUT_OFF | TIMEOUT_LOWERED | TIMEOUT_RAISED) & !quarantine_before
          & (!boundary | TAKE_IGNORES_RISK);
  risk := take & at_risk & !TAKE_IGNORES_RISK;

  if boundary | !timeout_on then
    window := 0;
  elsif window > 0 then
    window := window + 1;
  end;
  if EXPIRY then tidy(); end;
end;
end;

-- HOLD-QUEUE BANKS
-- One queue releases a run while atomics are staged into any bank, one per
-- cycle at most, as ready[1] allows. In the cycle after each release of the
-- run, the queue reads its new head from bank head_bank and the nearest peer
-- it does not know, at most three ahead. Both reads take their banks ahead of
-- the oldest staged write. An atom's lookup is chosen at the edge that makes
-- it the one behind the head, from the peer read by the cycle before, so a
-- peer read late costs the run a release two edges later. A run starts with a
-- head that has waited, whose lookahead is complete. Reads of other queues,
-- and the room of each queue, are left out.

ruleset present: boolean; target: bank_t; start: boolean; last: boolean do
rule "bank cycle"
  BANKS & (room_shown | !present) & (run | start | !last) & !(run & start)
==>
var offset: 0..3;                        -- lookahead read, 0 for none
var read_bank: bank_t;
var write: boolean;
var count: 0..STAGING + 1;
var shown: 0..2;
var pick: boolean;
begin
  -- READS
  offset := 0;
  if run_granted then
    for k: position_t do
      if offset = 0 & !known[k] then offset := k; end;
    end;
  end;
  read_bank := (head_bank + offset) % 4;

  -- WRITE OF THE OLDEST
  write := staged_count > 0;
  if write & run_granted then
    if staged[0] = head_bank then
      write := false;
    elsif offset > 0 & staged[0] = read_bank then
      if READ_GIVES_WAY & staged_count >= 2 then
        offset := 0;
      else
        write := false;
      end;
    end;
  end;
  if staged_count > 0 & !write then
    if staged_wait = 2 then
      error "a staged write waits a third cycle for its bank";
    end;
    staged_wait := staged_wait + 1;
  else
    staged_wait := 0;
  end;

  -- RELEASE
  if run then
    if !head_done then
      error "the run misses a release";
    end;
  elsif start then
    head_done := true;
    next_done := true;
    for k: position_t do known[k] := true; end;
  end;
  pick := run | start;
  if pick then
    head_done := next_done;
    next_done := known[2];
    known[1] := known[2] | offset = 2;
    known[2] := known[3] | offset = 3;
    known[3] := false;
    head_bank := (head_bank + 1) % 4;
  else
    for k: position_t do
      if offset = k then known[k] := true; end;
    end;
  end;
  run_granted := pick;
  run := pick & !last;

  -- STAGING
  count := staged_count;
  if write then
    for i: stage_t do
      if i < STAGING - 1 then staged[i] := staged[i+1]; end;
    end;
    staged[STAGING-1] := 0;
    count := count - 1;
  end;
  if lane_atomic then
    if count = STAGING then
      error "an atomic is staged into a full buffer";
    end;
    staged[count] := target;
    count := count + 1;
  end;
  staged_count := count;

  -- READY
  -- ready[1] falls once the writes waiting and the atomics that the ready
  -- already shown can bring fill the buffer.
  shown := (room ? 1 : 0) + (room_shown ? 1 : 0);
  lane_atomic := present;
  room_shown := room;
  room := count + shown <= STAGING - 1;
end;
end;

-- PROPERTIES

-- The window is the atomics at the front of the queue that were held at the
-- write-off, so it can never exceed the queue.
invariant "written-off entry counts more atomics than its queue holds"
  forall e: entry_t do !written_off[e] | count[e] <= held end;

liveness "acknowledgments drain, the queue empties and every entry is free"
  held = 0 & free_net() = NET & ack_valid = false
  & forall e: entry_t do count[e] = 0 & pending[e] = 0 & !expired[e] end;
