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
  HEAD_WAIT: false;          -- HEAD_WAIT above 0
  STREAM: false;             -- all lanes write the head's peer while ready[0] is high

  -- Broken variants, each must fail
  EARLY_LOOKUP: false;       -- head looks up its peer in the cycle it is accepted
  FREE_IGNORES_PENDING: false;
  READY_IGNORES_PENDING: false;
  EXPIRED_HEAD_RELEASED: false;
  DISCARD_RELEASES: false;   -- a discarded head is sent as well
  DISCARD_UNCOUNTED: false;  -- a discarded head leaves without a count
  FREE_IGNORES_QUEUE: false; -- expired entry freed while its queue still owes atomics
  FREE_IGNORES_AGE: false;   -- expired entry freed once its queue has let go
  DISCARD_NOT_OWED: false;   -- only releases pay off the owed atomics
  HOLD_IGNORES_WINDOW: false;
  HOLD_IGNORES_HEAD: false;
  WAIT_NEEDS_ELIGIBLE: false; -- a head's wait counts only while it is eligible

type
  lane_t: 0..1;
  peer_t: 0..PEERS-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..COUNT_MAX;
  slot_t: 0..DEPTH-1;
  net_t: 0..NET-1;
  age_t: 0..2;
  input_t: enum { IDLE, WRITE0, WRITE1, ATOMIC0, ATOMIC1 };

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

  atomic_t: record
    peer: peer_t;
    eligible: boolean;       -- sticky, no entry held its peer
    tied: boolean;           -- ghost, waiting when an entry of its peer expired
    tied_entry: entry_t;     -- ghost
  end;

var
  count: array [entry_t] of count_t;
  owner: array [entry_t] of peer_t;
  pending: array [entry_t] of 0..2;      -- increments between lookup and add
  decrement: array [entry_t] of boolean; -- decoded acknowledgment
  expired: array [entry_t] of boolean;
  age: array [entry_t] of age_t;         -- boundaries without an acknowledgment, or since expiry
  release: array [entry_t] of boolean;   -- expired entry free at the next edge
  ack_valid: boolean;                    -- tracker input register
  ack_tag: tag_t;
  timeout_on: boolean;                   -- FENCE_TIMEOUT above 0
  window: 0..LEAD;                       -- cycle of the window before a boundary, 0 outside
  expiry_hold: boolean;

  queue: array [slot_t] of atomic_t;
  held: 0..DEPTH;
  owed: 0..DEPTH;
  expire_queue: boolean;
  granted: boolean;                      -- a head left at the last edge
  granted_discard: boolean;
  waited: boolean;                       -- head has waited HEAD_WAIT cycles
  overdue: boolean;

  hold: boolean;                         -- distributor's write hold
  ready_write: boolean;
  ready_atomic: boolean;
  epoch: boolean;
  net: array [net_t] of write_t;
  resets: 0..RESETS;
  overdue_cycles: 0..3;                  -- ghost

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

function entry_of(p: peer_t): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for e: entry_t do
    if found = ENTRIES & valid(e) & owner[e] = p then found := e; end;
  end;
  return found;
end;

function head_eligible(): boolean;
begin
  if held = 0 then return false; end;
  return queue[0].eligible | entry_of(queue[0].peer) = ENTRIES;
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
    release[e] := false;
  end;
  ack_valid := false;
  undefine ack_tag;
  timeout_on := EXPIRY;
  window := 0;
  expiry_hold := false;
  undefine queue;
  held := 0;
  owed := 0;
  expire_queue := false;
  granted := false;
  granted_discard := false;
  waited := false;
  overdue := false;
  hold := true;
  ready_write := false;
  ready_atomic := false;
  overdue_cycles := 0;
end;

startstate
begin
  clear_core();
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
  resets < RESETS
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

rule "FENCE_TIMEOUT written to 0"
  TIMEOUT_OFF & timeout_on
==>
begin
  timeout_on := false;
  window := 0;
end;

rule "FENCE_TIMEOUT written above 0"
  TIMEOUT_OFF & !timeout_on
==>
begin
  timeout_on := true;
end;

-- A lower FENCE_TIMEOUT can leave less of the period than the window.
ruleset w: 1..LEAD do
rule "FENCE_TIMEOUT lowered"
  TIMEOUT_LOWERED & timeout_on & window < w
==>
begin
  window := w;
end;
end;

-- ONE CYCLE

ruleset lane0: input_t; lane1: input_t; arrival: 0..NET; credit: boolean do
rule "cycle"
  -- Lanes present only with ready, and the network takes every write. A lone
  -- flit is always on lane 0, and credit is offered only to a head.
  (lane0 != IDLE | lane1 = IDLE) & (!credit | held > 0) & (LANES = 2 | lane1 = IDLE)
  & !((lane0 = ATOMIC0 | lane0 = ATOMIC1) & (lane1 = ATOMIC0 | lane1 = ATOMIC1))
  & (ready_write | (lane0 != WRITE0 & lane0 != WRITE1 & lane1 != WRITE0 & lane1 != WRITE1))
  & (ready_atomic | (lane0 != ATOMIC0 & lane0 != ATOMIC1 & lane1 != ATOMIC0 & lane1 != ATOMIC1))
  & (PEERS = 2 | (lane0 != WRITE1 & lane0 != ATOMIC1 & lane1 != WRITE1 & lane1 != ATOMIC1))
  & (arrival = NET | (net[arrival].valid & !net[arrival].lost))
  & (!STREAM | stream_ok(lane0, lane1))
==>
var lanes: array [lane_t] of input_t;
var live: array [entry_t] of boolean;
var peer_entry: array [peer_t] of 0..ENTRIES;
var next_count: array [entry_t] of 0..COUNT_MAX + 2;
var next_pending: array [entry_t] of 0..2;
var next_decrement: array [entry_t] of boolean;
var next_expired: array [entry_t] of boolean;
var next_age: array [entry_t] of age_t;
var next_release: array [entry_t] of boolean;
var expire_now: array [entry_t] of boolean;
var hit: array [lane_t] of 0..ENTRIES;
var placed: array [lane_t] of 0..NET;
var eligible_now: array [slot_t] of boolean;
var writes: 0..2;
var n: 0..NET;
var decoded: 0..ENTRIES;
var boundary: boolean;
var at_risk: boolean;
var any_expired: boolean;
var any_expiry: boolean;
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
  boundary := timeout_on & window = LEAD;
  held_before := held;
  granted_before := granted;
  for e: entry_t do
    live[e] := valid(e);
  end;
  for p: peer_t do
    peer_entry[p] := ENTRIES;
  end;
  for e: entry_t do
    if live[e] then peer_entry[owner[e]] := e; end;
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
    next_age[e] := 0;
    next_release[e] := false;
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

      -- The broken variant still waits for the owed count to be loaded, so
      -- that only late acknowledgments can show it.
      next_release[e] := expired[e]
                         & (age[e] = 2 | !timeout_on | (FREE_IGNORES_AGE & !expire_queue))
                         & (owed = 0 | FREE_IGNORES_QUEUE);
      next_expired[e] := (expired[e] & !release[e]) | expire_now[e];
    end;
  end;

  -- COUNT ADD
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
    if expired[e] then next_count[e] := 0; end;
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
      end;
      next_pending[hit[l]] := next_pending[hit[l]] + 1;
    end;
  end;

  -- HEAD LOOKUPS
  -- Every atomic accepted in an earlier cycle looks up its peer, the head and
  -- the one behind it on their own ports. Eligibility is sticky.
  head_ready := false;
  head_discard := false;
  for s: slot_t do
    eligible_now[s] := false;
    if s < held then
      eligible_now[s] := queue[s].eligible | peer_entry[queue[s].peer] = ENTRIES;
    end;
  end;
  if held > 0 then
    head_ready := eligible_now[0];
    if EXPIRY & !head_ready then
      if expired[peer_entry[queue[0].peer]] then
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
  for s: slot_t do
    if s < held then queue[s].eligible := eligible_now[s]; end;
  end;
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
  for l: lane_t do
    if is_atomic(lanes[l]) then
      if held = DEPTH then
        error "atomic accepted into a full queue";
      end;
      queue[held].peer := peer_of(lanes[l]);
      queue[held].eligible := false;
      queue[held].tied := false;
      undefine queue[held].tied_entry;

      -- Broken variant: the new head looks up its peer at once and misses
      -- the writes of this cycle on lower lanes.
      if EARLY_LOOKUP & held = 0 then
        queue[held].eligible := peer_entry[peer_of(lanes[l])] = ENTRIES;
      end;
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

  -- GIVE UP AND TIE
  -- Atomics accepted in the expiry cycle are held at the expiry, as in the
  -- queue's owed count. An eligible atomic no longer depends on the entry.
  any_expiry := false;
  if EXPIRY then
    for e: entry_t do
      if expire_now[e] then
        any_expiry := true;
        for i: net_t do
          if net[i].valid then
            if net[i].tag.epoch = epoch & net[i].tag.entry = e then
              net[i].given_up := true;
            end;
          end;
        end;
        for s: slot_t do
          if s < held then
            if queue[s].peer = owner[e] & !queue[s].eligible then
              queue[s].tied := true;
              queue[s].tied_entry := e;
            end;
          end;
        end;
      end;
    end;

    -- QUARANTINE
    for e: entry_t do
      if expired[e] & release[e] then
        for s: slot_t do
          if s < held then
            if queue[s].tied & queue[s].tied_entry = e then
              error "expired entry freed while an atomic that waited on it is queued";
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

    -- OWED ATOMICS
    -- The atomic granted at the last edge has already left the count loaded here.
    if expire_queue then
      owed := held_before;
    elsif granted & owed > 0 & (!granted_discard | !DISCARD_NOT_OWED) then
      owed := owed - 1;
    end;
    expire_queue := any_expiry;
  end;
  granted := pick & (HEAD_WAIT | owed > 0);
  granted_discard := DISCARD_NOT_OWED & discarded;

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
  any_expired := false;
  n := 0;
  for e: entry_t do
    count[e] := next_count[e];
    pending[e] := next_pending[e];
    decrement[e] := next_decrement[e];
    expired[e] := next_expired[e];
    age[e] := next_age[e];
    release[e] := next_release[e];
    if expired[e] then
      any_expired := true;
    elsif count[e] = 0 & (pending[e] = 0 | FREE_IGNORES_PENDING) then
      undefine owner[e];
      age[e] := 0;
      release[e] := false;
      n := n + 1;
    end;
  end;

  -- READY AND WRITE HOLD
  ready_write := n >= LANES & !hold;
  for e: entry_t do
    if READY_IGNORES_PENDING then
      if count[e] + LANES > COUNT_MAX then ready_write := false; end;
    else
      if count[e] + pending[e] + LANES > COUNT_MAX then ready_write := false; end;
    end;
  end;
  hold := expiry_hold | (overdue & !HOLD_IGNORES_HEAD);
  expiry_hold := any_expired | (window > 0 & at_risk & !HOLD_IGNORES_WINDOW);
  overdue := overdue_now;
  ready_atomic := held < DEPTH;

  if boundary then
    window := 0;
  elsif window > 0 then
    window := window + 1;
  end;
  if EXPIRY then tidy(); end;
end;
end;

-- PROPERTIES

liveness "acknowledgments drain, the queue empties and every entry is free"
  held = 0 & free_net() = NET & ack_valid = false
  & forall e: entry_t do count[e] = 0 & pending[e] = 0 & !expired[e] end;
